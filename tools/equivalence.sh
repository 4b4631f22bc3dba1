#!/bin/bash
# equivalence of a level's netlist to its RTL: tools/equivalence.sh LEVEL NETLIST [FOLDER]
# env RTL, BLOCKS, MACRO_LIBS, PLATFORM_DIR, CLOCKS, THREADS, BUDGET, and STAGES for other hints
set -eu
level=$1
netlist=$2

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "${3:-build/$level/equivalence}")
rm -rf "$work"
mkdir -p "$work/inputs"

libs=()
for vt in RVT LVT SLVT; do
  for group in AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
               SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib; do
    libs+=("$(realpath "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$(printf "$group" $vt)")")
  done
done
for macro in $MACRO_LIBS; do
  libs+=("$(realpath "$macro")")
done

# reference: the RTL with the hardened blocks as boxes and without the scan outputs, which
# the RTL ties low and the layout joins to the chains
options=()
for lib in "${libs[@]}"; do
  options+=(--lib "$lib")
done
for block in $BLOCKS; do
  options+=(--blackbox "$block")
done
gatesyn ref --top "$level" "${options[@]}" --remove-port scan_out \
  --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" $RTL
python3 scripts/remove_ports.py --top "$level" --port scan_out "$netlist" "$work/inputs/netlist.v"
cp -r "${STAGES:-build/$level/synth_stages}" "$work/inputs/stages"

# Where the RTL leaves a value open (an x, an undriven net, a full or parallel case), the
# netlist may take any value there, so such a reference is compared with x as a don't-care.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/inputs/reference.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/inputs/reference.findings" | sed 's/^/open in the RTL: /'
fi

# Synthesis reads a hardened block by its slow view once that exists, and its stages then name
# the block as a library cell: the job reads the same view, and not the boxes of the reference,
# which would shadow it.
views=()
for block in $BLOCKS; do
  view=build/$block/views/${block}_ss.lib
  if [ -f "$view" ]; then
    views+=("$(realpath "$view")")
  fi
done
if [ ${#views[@]} -gt 0 ]; then
  golden="'inputs/reference.v'"
  candidate="'inputs/netlist.v'"
else
  golden="['inputs/reference.v', 'inputs/reference.v.boxes']"
  candidate="['inputs/netlist.v', 'inputs/reference.v.boxes']"
fi

quoted() {
  local list=
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}

cat >"$work/job.yaml" <<JOB
input_paths:
  - $golden
  - $candidate
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quoted "${views[@]}" "${libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $CLOCKS)
constants: {scan_en: 0}
hints: ['inputs/stages']
report_json: 'report.json'
log_file: 'equivalence.log'
threads: $THREADS
budget_wall_s: $BUDGET
JOB

cd "$work"
status=0
eqcheck --config job.yaml >run.log 2>&1 || status=$?
grep -v 'search is at work' run.log | grep -E 'Verdict|diagnosis' || true
echo "equivalence of $level: exit $status ($work)"
exit $status
