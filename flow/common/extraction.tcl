# ===========================================================================
# extraction.tcl
# Wire RC factors of the extraction corners
# ===========================================================================

# Resistance, coupling and ground capacitance against the kit's nominal
# rules, as the specification derives them (section 11.1)
set extraction_factors {
    slow {1.170 1.106 1.154}
    typ  {1.000 1.000 1.000}
    fast {0.830 0.892 0.853}
}
