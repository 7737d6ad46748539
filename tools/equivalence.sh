#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, by gatesyn ref and eqcheck
set -uo pipefail

usage="usage: tools/equivalence.sh --netlist FILE --stages DIR --work DIR [--define NAME=VALUE]...
       --threads N --wall SECONDS [--swap-one-gate] [--renames FILE] RTL..."
swap_one_gate=0
renames=()
defines=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --define) defines+=(-D "$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --swap-one-gate) swap_one_gate=1; shift ;;
    --renames) renames=(--renames "$2"); shift 2 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ -z "${netlist:-}" ] || [ -z "${stages:-}" ] || [ -z "${work:-}" ] \
    || [ -z "${threads:-}" ] || [ -z "${wall:-}" ] || [ $# -eq 0 ]; then
  echo "$usage" >&2
  exit 2
fi
rtl=("$@")
root=$(pwd)
tools=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "equivalence: FAIL: $*" >&2
  exit 1
}

# inputs present
for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$stages/hints.lec" ] || fail "no synthesis stages in $stages"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# eqcheck refuses a path through a symbolic link, and build/ is one
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/inputs" || fail "cannot make $work"

# libraries, as synthesis reads them, and RVT too where the layout's flavours (FLOW_VTS) hold it
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in ${FLOW_VTS:-L SL}; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
               SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
    libraries+=("$lib_dir/asap7sc7p5t_$group")
  done
done
for macro in fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64 \
             fakeregfile_32x46 fakeram_256x64; do
  libraries+=("$lib_dir/$macro.lib")
done
library_options=()
for library in "${libraries[@]}"; do
  [ -s "$library" ] || fail "no library $library"
  library_options+=(--lib "$library")
done

start=$(date +%s)

# reference
# The RTL ties scan_out low and the chains drive it in the layout, so it leaves both sides.
gatesyn ref --top prach "${defines[@]}" "${library_options[@]}" --remove-port scan_out \
    --threads "$threads" --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" \
    "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || fail "gatesyn ref exited $?, see $work/ref.log"
grep -q '^stop' "$work/inputs/ref.findings" && fail "gatesyn ref stopped, see $work/inputs/ref.findings"

# netlist copy
swap=()
if [ $swap_one_gate = 1 ]; then
  swap=(--swap-pins AO21x1 A1 B)
fi
python3 "$tools/netlist_copy.py" "$netlist" "$work/inputs/net.v" --remove-output scan_out \
    --digest "$work/netlist.sha256" "${swap[@]}" "${renames[@]}" | tee "$work/netlist_copy.log" \
  || fail "no copy of $netlist"

cp -r "$stages" "$work/inputs/stages" || fail "cannot copy $stages"

# job
{
  echo "input_paths:"
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: 'prach'"
  echo "verilog_design2_top: 'prach'"
  echo "liberty_files:"
  for library in "${libraries[@]}"; do
    echo "  - '$library'"
  done
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'reg_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['inputs/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "trace_vcd: 'difference.vcd'"
} > "$work/job.yaml"

# proof
# The outer limit only catches a hang past the job's own budget.
cd "$work"
timeout $((wall + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
cd "$root"
seconds=$(( $(date +%s) - start ))

grep -E 'Verdict|[Dd]ifference' "$work/eqcheck.out" | sed 's/^.*\[eqcheck\] //'
if [ -s "$work/report.json" ]; then
  python3 - "$work/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
print("equivalence: outputs %s, macro pins %s, registers %s in the RTL and %s in the netlist"
      % (counted.get("outputs_compared"), counted.get("box_pins_compared"),
         *(counted.get("stores") or [None, None])))
EOF
fi
echo "equivalence: netlist $netlist, sha256 $(cut -c1-16 "$work/netlist.sha256")"
echo "equivalence: eqcheck exit $status after ${seconds} s in $work"

# The flow may have rewritten the netlist meanwhile, and then this result is not its own.
if ! echo "$(cat "$work/netlist.sha256")  $netlist" | sha256sum --check --status; then
  fail "$netlist changed during the check, run it again"
fi

# eqcheck may end a real difference as exit 2, with a difference found but no trace to a port.
# The swapped gate then still fails the check, which is what this case asks, but only if
# eqcheck ran to its verdict and says that it found a difference.
if [ $swap_one_gate = 1 ]; then
  if [ $status = 1 ]; then
    echo "equivalence: the check found the swapped gate, as it must"
  elif [ $status = 2 ] && grep -q 'Found difference' "$work/eqcheck.out" \
      && grep -q 'Verdict: INCONCLUSIVE' "$work/eqcheck.out"; then
    echo "equivalence: the check fails on the swapped gate: a difference found, no trace (exit 2)"
  else
    fail "the netlist with one gate's inputs swapped gave exit $status without a difference found"
  fi
else
  [ $status = 0 ] || fail "$netlist is not proved equal to the RTL (exit $status)"
  echo "equivalence: PASS"
fi
