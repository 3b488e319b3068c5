# A copy of instances.tsv that lost its last 2,000 whole lines, so every
# line left still parses and only the sum shows the loss
1,61587p
