#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv_polarity.sh    Patched units against the frozen release, POLARITY 0
# ---------------------------------------------------------------------------
set -uo pipefail

usage="usage: equiv_polarity.sh COMMIT SRC OUT [UNIT PATCH], a unit with PATCH applied must fail"
frozen=${1:?$usage}
src=${2:?$usage}
out=${3:?$usage}
trial_unit=${4:-}
trial_patch=${5:-}
default_timeout=900

mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
  echo "equiv_polarity: $*"
  echo "EQUIV_POLARITY FAIL"
  exit 1
}

source formal/equiv_solve.sh || fail "no formal/equiv_solve.sh"

# ---------------------------------------------------------------------------
# Frozen and patched sources
# ---------------------------------------------------------------------------

gold=$out/gold
rm -rf "$gold"
mkdir -p "$gold"
git rev-parse --verify --quiet "$frozen^{commit}" > /dev/null || fail "no commit $frozen"
git show "$frozen:design.json" > "$gold/design.json" || fail "no design.json at $frozen"
gold_files=$(jq -r '.files[]' "$gold/design.json") || fail "unreadable design.json at $frozen"
for file in $gold_files; do
  mkdir -p "$gold/$(dirname "$file")"
  git show "$frozen:$file" > "$gold/$file" || fail "no $file at $frozen"
done

[ -s "$src/design.json" ] || fail "no patched copy at $src"
gate=$(cd "$src" && pwd)
gate_files=$(jq -r '.files[]' "$gate/design.json") || fail "unreadable $src/design.json"

# A trial runs on a copy of the patched RTL with the wrong change applied
if [ -n "$trial_unit" ]; then
  [ -s "$trial_patch" ] || fail "no patch $trial_patch"
  gate=$out/gate
  rm -rf "$gate"
  mkdir -p "$gate"
  for file in $gate_files; do
    mkdir -p "$gate/$(dirname "$file")"
    cp "$src/$file" "$gate/$file"
  done
  patch -d "$gate" -p1 -F0 --batch --no-backup-if-mismatch --reject-file=- < "$trial_patch" \
    || fail "$trial_patch does not apply to the patched copy"
fi

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

list=eco/equiv/units.txt
[ -s "$list" ] || fail "no unit list $list"
if [ -n "$trial_unit" ]; then
  units=("$(sed -e 's/#.*//' "$list" | awk -v unit="$trial_unit" '$1 == unit')")
  [ -n "${units[0]}" ] || fail "unit $trial_unit is not in $list"
else
  mapfile -t units < <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$list")
fi

# ---------------------------------------------------------------------------
# One proof per unit
# ---------------------------------------------------------------------------

# The frozen side gets its wrapper from eco/equiv/frozen, the patched side
# from eco/equiv/patched. A unit with eco/equiv/UNIT.assume has those lines
# added to its miter.
expected=PASS
[ -z "$trial_unit" ] || expected=FAIL
status=0
summary=()
for line in "${units[@]}"; do
  read -r unit timeout sram clock <<< "$line"
  timeout=${timeout:-$default_timeout}
  sram=${sram:-cut}
  clock=${clock:-gated}
  work=$out/$unit
  rm -rf "$work"
  mkdir -p "$work"
  for side in frozen patched; do
    [ -s "eco/equiv/$side/$unit.sv" ] || fail "no wrapper eco/equiv/$side/$unit.sv"
  done

  EQUIV_UNIT=$unit EQUIV_WORK=$work EQUIV_SRAM=$sram EQUIV_CLOCK=$clock \
  EQUIV_GOLD=/ EQUIV_GOLD_FILES="$(for file in $gold_files; do echo "$gold/$file"; done) $PWD/eco/equiv/frozen/$unit.sv" \
  EQUIV_GATE=/ EQUIV_GATE_FILES="$(for file in $gate_files; do echo "$gate/$file"; done) $PWD/eco/equiv/patched/$unit.sv" \
    yosys -q -l "$work/prep.log" -c formal/equiv_prep.tcl > /dev/null 2>&1
  if [ $? -ne 0 ] || [ ! -s "$work/miter.v" ]; then
    grep -E 'ERROR|error' "$work/prep.log" | head -5
    summary+=("$unit ERROR in model preparation, see $work/prep.log")
    status=1
    continue
  fi
  grep '^equiv_prep:' "$work/prep.log"

  if [ -s "eco/equiv/$unit.assume" ]; then
    grep -q '^endmodule$' "$work/miter.v" || fail "$unit: no endmodule in miter.v"
    sed -i -e '/^endmodule$/{r eco/equiv/'"$unit"'.assume' -e 'd}' "$work/miter.v"
    echo endmodule >> "$work/miter.v"
    echo "equiv_polarity: $unit miter assumes eco/equiv/$unit.assume"
  fi

  equiv_solve "$unit" "$work" "$timeout" "$clock" "$expected" || status=1
done

# ---------------------------------------------------------------------------
# Coverage of changed files
# ---------------------------------------------------------------------------

# Every RTL file that the patch changes must hold a listed unit or one of its
# submodules. A file in eco/equiv/wiring.txt may instead differ only in the
# lines that name its listed signal, apart from spacing, so that the signal
# joins two proved units and nothing else changes.
if [ -z "$trial_unit" ]; then
  covered=" "
  for line in "${units[@]}"; do
    read -r unit _ <<< "$line"
    [ -s "$out/$unit/modules.txt" ] && covered+="$(tr '\n' ' ' < "$out/$unit/modules.txt")"
  done
  for file in $gate_files; do
    if [ -f "$gold/$file" ] && cmp -s "$gold/$file" "$gate/$file"; then
      continue
    fi
    module=$(basename "$file" .sv)
    if [[ "$covered" == *" $module "* ]]; then
      continue
    fi
    signal=$(sed -e 's/#.*//' eco/equiv/wiring.txt 2> /dev/null | awk -v file="$file" '$1 == file {print $2}')
    if [ -z "$signal" ]; then
      summary+=("$file changed since $frozen and is in no listed unit")
      status=1
    elif cmp -s <(tr -s ' ' < "$gold/$file") <(grep -v -w -- "$signal" "$gate/$file" | tr -s ' '); then
      summary+=("$file differs only in the wiring of $signal")
    else
      summary+=("$file changes more than the wiring of $signal")
      status=1
    fi
  done
fi

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

printf 'equiv_polarity: %s\n' "${summary[@]}"
if [ -n "$trial_unit" ]; then
  if [ $status -eq 0 ]; then
    echo "EQUIV_POLARITY_TRIAL PASS: $(basename "$trial_patch") is found"
  else
    echo "EQUIV_POLARITY_TRIAL FAIL: $(basename "$trial_patch") is not found"
  fi
else
  if [ $status -eq 0 ]; then
    echo "EQUIV_POLARITY PASS"
  else
    echo "EQUIV_POLARITY FAIL"
  fi
fi
exit $status
