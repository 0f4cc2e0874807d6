# Flop 300 of partition chain 1 has its scan enable tied low, so it loads functional data during shift.
CASE_CHECK=scan-shift
CASE_LEVEL=htf_slice
CASE_EXPECTED="chain 1: pattern not seen"

case_damage() {
  $PYTHON scripts/gate_damage.py scan-enable "$1" "$2" --models $GATE_MODELS --chain 1 --position 300
}
