# The kit's recommended rule TM2.bR on one layout: space beside a TopMetal2 line wider
# than $wide um, over a parallel run of more than $run um, at least $space um.
# Written for this project; the values come from the kit's rule table (see
# scripts/tm2_wide_space.py). Unlike the kit's deck, no shape shields a pair of edges
# from each other, so two long wide lines side by side are caught.
source($input, $top)
report("TM2.bR", $report)
flat
topmetal2 = input(134, 0)
wide = topmetal2.sized(-($wide.to_f / 2).um).sized(($wide.to_f / 2).um)
wide.sep(topmetal2, $space.to_f.um, projection, projection_limits(($run.to_f + 0.001).um, nil), transparent)
  .output("TM2.bR", "Min. space beside a line wider than #{$wide} um, over a run of more than #{$run} um, is #{$space} um")
