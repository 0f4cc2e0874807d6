# Partition 5's candidate bus passes one more register on its way to the merge, so its rows arrive a cycle late.
CASE_CHECK=lockstep
CASE_EXPECTED="slice 5 merge input slots hold"

case_damage() {
  $PYTHON scripts/gate_damage.py extra-stage "$1" "$2" --models $GATE_MODELS --slice-netlist $GATE_SLICE_NETLIST \
    --instance u_slice5 --port cand_data
}
