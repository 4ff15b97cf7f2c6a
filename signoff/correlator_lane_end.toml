# The frozen detector's end of pass chooses its last write from the
# lane-valid bits of the last word slot; release 2.7's patch replaces it.
[[coverage.exclude]]
module = "detector"
text = ["else if (tag[DEPTH].lane_valid[2]) begin", "else if (tag[DEPTH].lane_valid[1]) begin"]
reason = "the corner turn marks lanes 0 and 1 valid in every slot and lanes 2 and 3 together, so lane 2 is never the last valid lane and a slot without lane 1 never ends a pass"
