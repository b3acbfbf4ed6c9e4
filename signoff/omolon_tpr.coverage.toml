# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "tpr_merge"
text = ["end else if (applied[j+1]) begin"]
reason = "with MERGE_UNITS = 1 the candidate loop ties applied[1] to 0, so no pass applies a second site and this arm needs MERGE_UNITS of 2 or more"
