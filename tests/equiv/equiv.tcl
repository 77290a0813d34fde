# ============================================================================
# equiv.tcl   Register-matched sequential equivalence of two hfe views
# ============================================================================

yosys -import

read_rtlil $::env(EQUIV_GOLD)
yosys rename hfe gold
read_rtlil $::env(EQUIV_GATE)
yosys rename hfe gate

# Ports and registers are paired by name. Each pair is proved over one
# cycle with every other pair taken as equal before it, which is an
# induction: from any state in which every pair is equal (the state after
# reset among them), every pair and every output stays equal in all later
# cycles. Pairs left over go to a whole-design induction.
equiv_make gold gate equiv
hierarchy -top equiv

# Identical logic on paired inputs is merged, so that only the cones that
# differ are left to the SAT solver.
opt_merge
equiv_simple
equiv_induct
tee -o $::env(EQUIV_REPORT) equiv_status
equiv_status -assert
