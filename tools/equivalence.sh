#!/usr/bin/env bash
set -euo pipefail

usage="usage: tools/equivalence.sh slice|top|DESIGN.json NETLIST OUTDIR"
[[ $# -eq 3 ]] || { echo "$usage" >&2; exit 2; }

root=$(cd "$(dirname "$0")/.." && pwd)
tools=$root/tools
platform=${PLATFORM_DIR:-${FLOW_HOME:?is not set}/platforms/asap7}
threads=${THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-1200}

fail() {
  echo "equivalence: FAIL: $*" >&2
  exit 1
}

# LEVEL
case $1 in
  slice) description=$root/designs/bier_slice.json ;;
  top)   description=$root/designs/bier_frr.json ;;
  *)     description=$1 ;;
esac
[[ -f $description ]] || fail "no design description $description"
field() {
  python3 "$tools/equivalence_files.py" design "$description" "$1"
}
top=$(field top)
mapfile -t rtl_files < <(field files)
mapfile -t clocks < <(field clocks)
mapfile -t macros < <(field macros)
[[ -n $top && ${#rtl_files[@]} -gt 0 && ${#clocks[@]} -gt 0 ]] || fail "$description lacks its top, files or clocks"

[[ -f $2 ]] || fail "no netlist $2"
netlist=$(realpath "$2")
level_dir=$(dirname "$netlist")

# WORKING FOLDER
# The checker refuses a path through a symbolic link and inputs in its own
# working folder, so it runs in the real folder with every input one below.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work"/{job.yaml,report.json,eqcheck.log,eqcheck.out,reference.log}

# LIBRARIES
# Every threshold voltage at the slow corner, because placement and repair
# may use any of them. Macros and hardened blocks are compared at their pins.
libraries=()
for family in SIMPLE AO OA INVBUF; do
  for vt in LVT RVT SLVT; do
    libraries+=("$(realpath -m "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz)")
  done
done
for vt in LVT RVT SLVT; do
  libraries+=("$(realpath -m "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")")
done
for macro in "${macros[@]}"; do
  if [[ -f $platform/lib/NLDM/$macro.lib ]]; then
    libraries+=("$(realpath -m "$platform/lib/NLDM/$macro.lib")")
  elif [[ -f $root/designs/$macro.json ]]; then
    view=${BLOCK_BUILD:-$root/build}/$macro/views/${macro}_ss.lib
    [[ -f $view ]] || fail "no timing view $view for the hardened block $macro"
    libraries+=("$(realpath -m "$view")")
  else
    fail "no Liberty view for the macro $macro"
  fi
done
for library in "${libraries[@]}"; do
  [[ -f $library ]] || fail "no library $library"
done

# REFERENCE
# The RTL ties scan_out to 0 while the netlist ends a chain there, so the
# port leaves both designs. scan_en and test_mode are held at 0 below.
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
echo "equivalence: reference for $top"
(cd "$root" && gatesyn ref --top "$top" "${library_options[@]}" --threads "$threads" \
    --remove-port scan_out --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl_files[@]}") \
    > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log" >&2; fail "the reference was not written, see $work/reference.log"; }

# FINDINGS
# golden_x stays free even where the findings name an x, so that an x of the
# reference is never taken as a don't-care. Both levels pass that way.
grep -vE '^(wire|memory|module|file|box) ' "$work/in/reference.findings" | sed 's/^/equivalence: reference finding: /' || true
if grep -qE '^stop ' "$work/in/reference.findings"; then
  fail "the reference was stopped"
fi

# NETLIST COPY
# The chains run through the hardened blocks, whose scan pins the RTL links as
# the netlist does; only the level's scan_out leaves both designs.
python3 "$tools/equivalence_files.py" netlist --top "$top" --remove-port scan_out "$netlist" "$work/in/netlist.v" \
  || fail "the netlist copy was not written"

# HINTS
# The synthesis stages beside the netlist, else the level's own, guide the
# search and are not believed.
hints=
stages=$level_dir/synth_stages
[[ -d $stages ]] || stages=$root/build/$top/synth_stages
if [[ -d $stages ]]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
  echo "equivalence: hints from $(realpath "$stages")"
else
  echo "equivalence: no synthesis stages for $top, so the search runs without hints"
fi

# JOB
# Several clocks need control_rule off, which leaves glitches and crossings
# to the timing and crossing checks.
quote_list() {
  local item separator=
  printf '['
  for item in "$@"; do
    printf "%s'%s'" "$separator" "$item"
    separator=', '
  done
  printf ']'
}
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote_list "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote_list "${clocks[@]}")"
  if [[ ${#clocks[@]} -gt 1 ]]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0, test_mode: 0}"
  if [[ -n $hints ]]; then
    echo "$hints"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# PROOF
# The checker keeps to its own budget. The time-out beyond it only catches a
# run that hangs.
echo "equivalence: $top against $netlist in $work"
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -h 'Verdict:' "$work/eqcheck.out" | sed 's/^.*\] //' || true
if [[ $status -ne 0 && -f $work/report.json ]]; then
  python3 "$tools/equivalence_files.py" report "$work/report.json" || true
fi

case $status in
  0) ;;
  1) fail "not equivalent, the differences are in $work/report.json and $work/eqcheck.log" ;;
  2) fail "no answer within the budget of $budget s or undecided, see $work/eqcheck.log" ;;
  3) fail "the netlist was refused, see $work/eqcheck.out" ;;
  4) fail "the job, a library or the reference was refused, see $work/eqcheck.out" ;;
  5) fail "the checker could not run, see $work/eqcheck.out" ;;
  124) fail "the checker hung past its budget and was stopped" ;;
  *) fail "the checker ended with exit code $status, see $work/eqcheck.out" ;;
esac

verdict=$(python3 "$tools/equivalence_files.py" report --verdict "$work/report.json" 2>/dev/null || true)
[[ $verdict == EQUIVALENT ]] || fail "exit code 0 but the report gives the verdict '${verdict:-none}'"
echo "equivalence: PASS $top, $netlist is equivalent to the RTL"
