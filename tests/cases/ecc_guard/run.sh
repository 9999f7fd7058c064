#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    ecc run of the testbench on its case and a wrong one
# ---------------------------------------------------------------------------

set -u

work=${1:-build/kuban_isp/checks/ecc_guard}
here=$(cd "$(dirname "$0")" && pwd)
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "ecc_guard: $1"
  echo "ECC_GUARD FAIL"
  exit 1
}

[ -f tb/kuban_isp_tb.sv ] && [ -f design.json ] || fail "run from the project root"
mkdir -p "$work" || fail "cannot create $work"

# ---------------------------------------------------------------------------
# Testbench on the RTL
# ---------------------------------------------------------------------------

mapfile -t rtl < <(jq -r '.files[]' design.json)
[ "${#rtl[@]}" -gt 0 ] || fail "design.json names no RTL"
models=(
  scripts/scan_shift/sg13g2_slgcp_1.sv
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
stamp=$(cat "${rtl[@]}" "${models[@]}" tb/*.sv tb/*.svh | sha256sum | cut -d' ' -f1)
if [ ! -x "$work/obj/kuban_isp_tb" ] || [ "$(cat "$work/model.sha" 2>/dev/null)" != "$stamp" ]; then
  rm -f "$work/model.sha"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -j 2 \
    --top-module kuban_isp_tb --Mdir "$work/obj" -o kuban_isp_tb \
    "${models[@]}" "${rtl[@]}" tb/kuban_isp_tb.sv > "$work/build.log" 2>&1 ||
    fail "the testbench did not build, see $work/build.log"
  echo "$stamp" > "$work/model.sha"
fi

# ---------------------------------------------------------------------------
# Wrong case
# ---------------------------------------------------------------------------

# The ecc run is given the smallest frame (size_min, 16 x 8) with an empty
# list in place of its own case. Its DL_COUNT reads all expect 0, so they
# pass at whatever time they are answered, and a ring access takes longer
# than the rows between the middle and the last of a frame this small.
# Only the guards of the run can stop it.
cases=$work/cases
rm -rf "$cases"
mkdir -p "$cases"
cp -r tests/cases/size_min "$cases/ecc" || fail "tests/cases/size_min could not be copied"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

run() {
  local name=$1
  shift
  timeout 600 "$work/obj/kuban_isp_tb" +test=ecc "$@" > "$work/$name.log" 2>&1
  echo "$name: exit $?, $(grep -c 'BENCH FAIL\|^ERROR\|error' "$work/$name.log") error lines, last line '$(tail -n 1 "$work/$name.log")'"
}

run proper
run wrong "+cases=$cases"
