# The tool hooks of release 1.0, then the margins of release 1.1's ECO stage
source $::env(TOOL_HOOKS)

# HOLD MARGIN
# At release 1.0's worst 20 hold ends, sign-off read up to 3.2 ps less than the ECO stage (an SRAM data
# input, whose timing view is typical only), and within 0.7 ps elsewhere. 14 ps here keeps sign-off at
# 10 ps or more, the margin of release 1.0's flow.
set hold_margin 14
