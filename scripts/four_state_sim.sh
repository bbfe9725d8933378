#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state_sim.sh    Icarus four-state check of outputs after reset
# ----------------------------------------------------------------------------

set -uo pipefail

fail() {
  echo "four-state FAIL: $*"
  exit 1
}

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
[ $# -eq 1 ] || fail "usage: $0 [--selftest] OUTPUT_FOLDER"

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1" || fail "cannot make $1"
out=$(cd "$1" && pwd)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each variant is a copy of the RTL with one reset line removed, and the
# check must name the port that it leaves unknown. Both registers keep the
# unknown value until software or traffic loads them.
if [ $selftest -eq 1 ]; then
  variants=(
    "tnr.sv|skid_count +<= 2'd0;|pix_in_ready"
    "tnr_regs_apb.sv|ctrl_ref_valid +<= 1'b0;|apb_prdata"
  )
  for variant in "${variants[@]}"; do
    IFS='|' read -r file line port <<< "$variant"
    name=${file%.sv}_$port
    copy=$out/$name/rtl

    rm -rf "$out/$name"
    mkdir -p "$copy"
    cp "$root"/rtl/*.sv "$copy"/
    sed -E -i "/^ +$line\$/d" "$copy/$file"
    removed=$(diff "$root/rtl/$file" "$copy/$file" | grep -c '^<')
    [ "$removed" -eq 1 ] || fail "self-test $name removed $removed lines from $file, expected 1"

    if RTL_DIR=$copy bash "$0" "$out/$name" > "$out/$name.log" 2>&1; then
      fail "self-test $name: the check passed with the reset of $file removed"
    fi
    grep -q "^FOURSTATE FAIL .* ns: $port is X or Z" "$out/$name.log" ||
      fail "self-test $name: no unknown $port reported, see $out/$name.log"
    echo "self-test $name: $(grep -m1 "^FOURSTATE FAIL .*$port" "$out/$name.log")"
  done
  echo "PASS four-state self-test: every variant failed on its port"
  exit 0
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"

# The reset synchronizer instantiates a kit flop, so its model is read from
# the platform at run time.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model=$flow_home/platforms/asap7/verilog/stdcell/dff.v
[ -f "$cell_model" ] || fail "no kit flop model at $cell_model"

# RTL_DIR points the bench at another copy of the RTL
rtl=${RTL_DIR:-$root/rtl}
rtl_files=$(cd "$root" && python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("design.json"))["files"]))') ||
  fail "cannot read the RTL list from design.json"
sources=()
for file in $rtl_files; do
  [ -f "$rtl/$file" ] || fail "missing RTL file $rtl/$file"
  sources+=("$rtl/$file")
done
sources+=("$root"/tb/macros/*.v "$cell_model" "$root/tb/fourstate/tnr_fourstate_tb.sv")

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

start=$(date +%s)

iverilog -g2012 -o "$out/tnr_fourstate.vvp" -s tnr_fourstate_tb "${sources[@]}" > "$out/compile.log" 2>&1 ||
  { tail -20 "$out/compile.log"; fail "Icarus did not compile the design, see $out/compile.log"; }

timeout 600 vvp -n "$out/tnr_fourstate.vvp" > "$out/run.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

if grep -q "^FOURSTATE FAIL .* is X or Z" "$out/run.log"; then
  grep "^FOURSTATE FAIL .* is X or Z" "$out/run.log"
  fail "unknown output after reset, see $out/run.log"
fi
if grep -q "FOURSTATE FAIL" "$out/run.log"; then
  grep "FOURSTATE FAIL" "$out/run.log"
  fail "the bench stopped, see $out/run.log"
fi
[ $status -eq 124 ] && fail "simulation timed out after 600 s"
[ $status -eq 0 ] || { tail -20 "$out/run.log"; fail "vvp exited with $status"; }
grep -q "^PASS tnr four-state" "$out/run.log" || fail "no PASS line in $out/run.log"

grep "^checked" "$out/run.log"
echo "$(grep "^PASS tnr four-state" "$out/run.log") in $elapsed s"
