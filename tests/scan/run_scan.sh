#!/bin/bash
set -euo pipefail

usage="usage: run_scan.sh (--netlist FILE | --def FILE) [--stitching FILE] [--plusarg ARG]... --work DIR"
netlist=""
def_file=""
stitching=""
plusargs=()
work=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --def) def_file="$2"; shift 2 ;;
    --stitching) stitching="$2"; shift 2 ;;
    --plusarg) plusargs+=("$2"); shift 2 ;;
    --work) work="$2"; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ -z "$work" ] || { [ -z "$netlist" ] && [ -z "$def_file" ]; }; then
  echo "$usage" >&2
  exit 2
fi

here="$(cd "$(dirname "$0")" && pwd)"
project="$(cd "$here/../.." && pwd)"
threads="${SCAN_THREADS:-4}"
lib_dir="${FLOW_HOME:?}/platforms/asap7/lib/NLDM"
mkdir -p "$work"
rm -rf "$work/obj" "$work/scan.log"

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

# netlist of a placed DEF
if [ -z "$netlist" ]; then
  [ -r "$def_file" ] || fail "cannot read $def_file"
  netlist="$work/netlist.v"
  SCAN_DEF="$def_file" SCAN_NETLIST="$netlist" timeout 600 \
    openroad -exit -no_init -threads 1 "$here/def_netlist.tcl" > "$work/netlist.log" 2>&1 \
    || fail "no netlist from $def_file, see $work/netlist.log"
fi
[ -r "$netlist" ] || fail "cannot read $netlist"

# cell models from the Liberty functions, every threshold flavor
reads=""
for vt in RVT LVT SLVT; do
  for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
              SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$file;"
  done
done
timeout 300 yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "no cell models, see $work/cells.log"

# chains from the netlist, against the stitching record where there is one
macros="$project/tb/models/fakeram_256x128.sv $project/tb/models/fakeram7_64x256.sv $(ls $project/tb/models/ICG*.sv)"
python3 "$here/scan_chains.py" "$netlist" ${stitching:+--stitching "$stitching"} \
  --models "$work/cells.v" $macros --include "$work/chains.svh" --empty-cells "$work/empty_cells.v" --unscanned "$work/unscanned.txt" \
  | tee "$work/chains.rpt" || fail "the chains do not trace whole or leave registers out"

# shift
timeout 1800 verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique --top-module scan_tb -Mdir "$work/obj" -I"$work" \
  "$here/scan_tb.sv" "$netlist" "$work/cells.v" "$work/empty_cells.v" $macros > "$work/build.log" 2>&1 \
  || fail "the bench does not build, see $work/build.log"
status=0
timeout 600 "$work/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" > "$work/scan.log" 2>&1 || status=$?
grep -E '^chain|^SCAN' "$work/scan.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$work/scan.log" || grep -q '^SCAN FAIL' "$work/scan.log"; then
  fail "shift through the chains of $netlist (exit $status), see $work/scan.log"
fi
