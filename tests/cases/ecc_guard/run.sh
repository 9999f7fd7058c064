#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    ecc run of the testbench on its case and wrong ones
# ---------------------------------------------------------------------------

set -u

work=${1:-build/kuban_isp/checks/ecc_guard}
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
options=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps
         --output-split 20000 --output-split-cfuncs 1000 -j 2)

stamp=$( { echo "${options[*]}"; cat "${rtl[@]}" "${models[@]}" tb/*.sv tb/*.svh; } | sha256sum | cut -d' ' -f1)
if [ ! -x "$work/obj/kuban_isp_tb" ] || [ "$(cat "$work/model.sha" 2>/dev/null)" != "$stamp" ]; then
  rm -f "$work/model.sha"
  verilator "${options[@]}" --top-module kuban_isp_tb --Mdir "$work/obj" -o kuban_isp_tb \
    "${models[@]}" "${rtl[@]}" tb/kuban_isp_tb.sv > "$work/build.log" 2>&1 ||
    fail "the testbench did not build, see $work/build.log"
  echo "$stamp" > "$work/model.sha"
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# run NAME CASE_ROOT: the ecc run on the case ecc under CASE_ROOT
run() {
  timeout 600 "$work/obj/kuban_isp_tb" +test=ecc "+cases=$2" > "$work/$1.log" 2>&1
  echo "$?" > "$work/$1.status"
}

# The ecc run on its own case must pass
run proper tests/cases
status=$(cat "$work/proper.status")
grep -q '^BENCH PASS' "$work/proper.log" && [ "$status" -eq 0 ] ||
  fail "the ecc run on tests/cases/ecc did not pass (exit $status), see $work/proper.log"
echo "proper:  $(grep '^checks ' "$work/proper.log"), BENCH PASS"

# Wrong cases replace the ecc case. In cut, written by cut_case.py, frame 0
# ends one pixel into its middle row, so the DL_COUNT read started there is
# answered after the list however fast the ring is, while the value read
# still matches, so that only the guard sees it. frame_err, a locked case of
# the bench, cuts frame 1 short before its middle row.
failures=0
for trial in "cut:answered after the list" "frame_err:middle row missed"; do
  name=${trial%%:*}
  guard=${trial#*:}
  cases=$work/cases_$name
  rm -rf "$cases"
  mkdir -p "$cases"
  if [ "$name" = cut ]; then
    python3 tests/cases/ecc_guard/cut_case.py "$cases" > "$work/cut_case.log" 2>&1 ||
      fail "tests/cases/ecc_guard/cut_case.py failed, see $work/cut_case.log"
  else
    cp -r "tests/cases/$name" "$cases/ecc" || fail "tests/cases/$name could not be copied"
  fi
  run "wrong_$name" "$cases"

  # Only the guard may stop the run, or the trial shows nothing of it
  log=$work/wrong_$name.log
  mismatches=$(grep -c '^MISMATCH' "$log")
  guarded=$(grep -c "^MISMATCH .*: ecc frame [0-9]*: .*$guard" "$log")
  grep '^MISMATCH' "$log" | head -5
  if grep -q '^BENCH PASS' "$log"; then
    echo "wrong $name: the ecc run passed"
    failures=$((failures + 1))
  elif ! grep -q '^BENCH FAIL' "$log"; then
    echo "wrong $name: the ecc run stopped without a verdict (exit $(cat "$work/wrong_$name.status")), see $log"
    failures=$((failures + 1))
  elif [ "$guarded" -eq 0 ] || [ "$guarded" -ne "$mismatches" ]; then
    echo "wrong $name: $mismatches mismatches, $guarded of them '$guard'"
    failures=$((failures + 1))
  else
    echo "wrong $name: BENCH FAIL on '$guard' alone, $guarded mismatches"
  fi
done

[ "$failures" -eq 0 ] || fail "$failures wrong cases were not stopped by their guard"
echo "ECC_GUARD PASS"
