# Flop 600 of partition chain 2 takes its scan input from its own data input, so the chain breaks there.
CASE_CHECK=scan-shift
CASE_LEVEL=htf_slice
CASE_EXPECTED="chain 2: broken after 600 flops"

case_damage() {
  $PYTHON scripts/gate_damage.py scan-input "$1" "$2" --models $GATE_MODELS --chain 2 --position 600
}
