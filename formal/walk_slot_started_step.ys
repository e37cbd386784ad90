# One-cycle miter of the map manager and its mutant

# Read the original with the lemma as an assumption, and the mutant
read_slang --top rc_map_manager --top rc_map_manager_mutant rtl/rc_pkg.sv rtl/rc_clock_gate.sv rtl/rc_sram_ingress.sv rtl/rc_sram_egress.sv build/formal/rc_map_manager_step.sv build/formal/rc_map_manager_mutant.sv scripts/gatelevel/clock_gate.v formal/sram_stubs.sv
proc
setattr -mod -set keep_hierarchy 0 *
flatten rc_map_manager rc_map_manager_mutant

# Give both copies the same SRAM words
setundef -undriven -expose

# Compare every clock gate's enable
expose w:*.u_cell.GATE

# Hold the reset inactive
# While the reset is low both copies hold every walker flop at its reset
# value, and the changed term reaches only those flops. With no reset left,
# the flops keep their own names for the cut below.
cd rc_map_manager
delete -port rst_n
connect -set rst_n 1'1
cd rc_map_manager_mutant
delete -port rst_n
connect -set rst_n 1'1
cd
opt -fast
async2sync
dffunmap

# Cut every flop into a shared present state and a compared next state
# The solver clocks every flop in every step, so the second step shows each
# flop's next value from the same present state in both copies.
expose -dff -cut

# Check that no logic reads a flop directly any more
select -set present t:$dff %x:+[Q] t:$dff %d
select -assert-min 200 @present
select -assert-none @present o:* %d
select -assert-none @present %co1 @present %d

# Prove that the next state and the outputs agree
miter -equiv -flatten -make_assert -ignore_gold_x rc_map_manager rc_map_manager_mutant miter
hierarchy -top miter
sat -verify -seq 2 -prove-skip 1 -prove-asserts -set-assumes miter
