yosys -import

# BOTH SIDES
read_json $::env(EQUIV_WORK)/gold_enables.json
yosys rename $::env(DESIGN) gold
read_json $::env(EQUIV_WORK)/gate_enables.json
yosys rename $::env(DESIGN) gate

# The reset synchronizers are the only asynchronous flops and are alike on both sides.
async2sync

# MATCH AND PROVE
# Every signal of one name is matched, registers included. The induction
# assumes every match in the previous cycle, so a register that loads
# differently stays unproven.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
tee -o $::env(EQUIV_WORK)/status.txt equiv_status
equiv_status -assert
