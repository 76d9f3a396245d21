#!/bin/sh
set -eu

: "${SIM:?SIM must give the simulator command}"
: "${FLOW_HOME:?FLOW_HOME must point at the flow with the PDK platforms}"

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/clock_mux}
seeds=${SEEDS:-"1 2 3 4 5"}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

write_list() {
  gate=$1
  cat <<LIST
$root/tests/clock_mux/clock_pulse_monitor.sv
$root/tests/clock_mux/tb_clock_mux.sv
$root/rtl/dpin_clock_mux.sv
$root/rtl/dpin_clock_scan_mux.sv
$root/rtl/dpin_clock_buffer.sv
$root/rtl/dpin_reset_sync.sv
$gate
$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$cells/asap7sc7p5t_AO_RVT_TT_201020.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
LIST
}

write_list "$root/rtl/dpin_clock_gate.sv" > "$out/design.f"
write_list "$root/tests/cases/clock_mux_plain_and_gate.sv" > "$out/plain_and_gate.f"

status=0
for seed in $seeds; do
  log=$out/seed_$seed.log
  if $SIM -f "$out/design.f" --top tb_clock_mux --seed "$seed" > "$log" 2>&1 \
     && grep -q "^CLOCK MUX PASS" "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL (see $log)"
    status=1
  fi
  grep "shortest" "$log" || true
done

# The bad input must be caught by a pulse check, not by a build error.
log=$out/plain_and_gate.log
if $SIM -f "$out/plain_and_gate.f" --top tb_clock_mux --seed 1 > "$log" 2>&1; then
  echo "plain AND gate: passed, so the pulse checks are blind (see $log)"
  status=1
elif grep -q "^ERROR .* pulse" "$log"; then
  echo "plain AND gate: failed on a short pulse, as it must"
else
  echo "plain AND gate: failed without a pulse error (see $log)"
  status=1
fi

exit $status
