# A copy of instances.tsv cut short in writing: 30,000 instances and the
# next line without its last two fields
1,30000p
30001{
  s/\t[^\t]*\t[^\t]*$//
  p
  q
}
