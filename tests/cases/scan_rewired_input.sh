# Flop 600 of partition chain 2 takes its scan input from its own data input.
# The chain breaks there, or forks where that data net is also a scan hop
# (as with the order by clock leaf, run r11), so only the chain is expected.
CASE_CHECK=scan-shift
CASE_LEVEL=htf_slice
CASE_EXPECTED="FAIL chain 2: "

case_damage() {
  $PYTHON scripts/gate_damage.py scan-input "$1" "$2" --models $GATE_MODELS --chain 2 --position 600
}
