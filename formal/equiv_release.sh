#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv_release.sh    Changed units proved against release 2.1
# ---------------------------------------------------------------------------
set -uo pipefail

# Release 2.1
release=03ddb3a
out=${1:?usage: equiv_release.sh OUT [UNIT PATCH], a unit with PATCH applied must fail}
trial_unit=${2:-}
trial_patch=${3:-}
default_timeout=900

mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
  echo "equiv_release: $*"
  echo "EQUIV_RELEASE FAIL"
  exit 1
}

source formal/equiv_solve.sh || fail "no formal/equiv_solve.sh"

# ---------------------------------------------------------------------------
# Gold and gate sources
# ---------------------------------------------------------------------------

gold=$out/gold
rm -rf "$gold"
mkdir -p "$gold"
git show "$release:design.json" > "$gold/design.json" || fail "no design.json at $release"
gold_files=$(jq -r '.files[]' "$gold/design.json") || fail "unreadable design.json at $release"
for file in $gold_files; do
  mkdir -p "$gold/$(dirname "$file")"
  git show "$release:$file" > "$gold/$file" || fail "no $file at $release"
done

gate=$PWD
top=$(jq -r '.top' design.json) || fail "unreadable design.json"
gate_files=$(jq -r '.files[]' design.json) || fail "unreadable design.json"

# A trial runs on a copy of the work tree with the wrong change applied
if [ -n "$trial_unit" ]; then
  [ -s "$trial_patch" ] || fail "no patch $trial_patch"
  gate=$out/gate
  rm -rf "$gate"
  mkdir -p "$gate"
  for file in $gate_files; do
    mkdir -p "$gate/$(dirname "$file")"
    cp "$file" "$gate/$file"
  done
  patch -d "$gate" -p1 --batch --no-backup-if-mismatch < "$trial_patch" \
    || fail "$trial_patch does not apply to the work tree"
fi

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

if [ -n "$trial_unit" ]; then
  units=("$(sed -e 's/#.*//' formal/release_units.txt | awk -v unit="$trial_unit" '$1 == unit')")
  [ -n "${units[0]}" ] || units=("$trial_unit $default_timeout")
else
  list=${EQUIV_UNITS:-formal/release_units.txt}
  [ -s "$list" ] || fail "no unit list $list"
  mapfile -t units < <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$list")
fi

# ---------------------------------------------------------------------------
# One proof per unit
# ---------------------------------------------------------------------------

expected=PASS
[ -z "$trial_unit" ] || expected=FAIL
status=0
summary=()
for line in "${units[@]}"; do
  read -r unit timeout sram clock delay excluded <<< "$line"
  timeout=${timeout:-$default_timeout}
  sram=${sram:-cut}
  clock=${clock:-gated}
  delay=${delay:--}
  excluded=${excluded:--}
  work=$out/$unit
  rm -rf "$work"
  mkdir -p "$work"

  EQUIV_UNIT=$unit EQUIV_TOP=$top EQUIV_WORK=$work EQUIV_SRAM=$sram EQUIV_CLOCK=$clock \
  EQUIV_DELAY=$delay EQUIV_EXCLUDED=$excluded EQUIV_GOLD=$gold EQUIV_GOLD_FILES="$gold_files" \
  EQUIV_GATE=$gate EQUIV_GATE_FILES="$gate_files" \
    yosys -q -l "$work/prep.log" -c formal/equiv_prep.tcl > /dev/null 2>&1
  if [ $? -ne 0 ] || [ ! -s "$work/miter.v" ]; then
    grep -E 'ERROR|error' "$work/prep.log" | head -5
    [ "$sram" = cut ] || [ "$sram" = model ] || echo "unknown SRAM treatment $sram"
    [ "$clock" = gated ] || [ "$clock" = enable ] || echo "unknown clock treatment $clock"
    summary+=("$unit ERROR in model preparation, see $work/prep.log")
    status=1
    continue
  fi
  grep '^equiv_prep:' "$work/prep.log"

  equiv_solve "$unit" "$work" "$timeout" "$clock" "$expected" || status=1
done

# ---------------------------------------------------------------------------
# Coverage of changed units
# ---------------------------------------------------------------------------

# A unit is a module that the top instances, with every module below it.
# It has changed when the file of any of those modules differs from the
# release, and then it must be listed. The top itself is the unit of its own
# file only, because its proof cuts every instance.
if [ -z "$trial_unit" ]; then
  models=$(ls formal/sg13g2_*.sv formal/sram_*.sv formal/RM_IHPSG13_*.sv | tr '\n' ' ')
  yosys -q -l "$out/hierarchy.log" -p "read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories \
    --keep-hierarchy --top $top $models $(echo $gate_files); hierarchy -check -top $top; \
    tee -q -o $out/hierarchy.txt select -list-mod" > /dev/null 2>&1
  if [ $? -ne 0 ] || ! grep -qx "$top" "$out/hierarchy.txt" 2>/dev/null; then
    summary+=("no module hierarchy of $top, see $out/hierarchy.log")
    status=1
  else
    # Each module instance as "unit module", from its instance path
    awk -F '$' -v top="$top" '
      NF == 2 { type[$2] = $1; path[NR] = $2 }
      END {
        for (line in path) {
          count = split(path[line], parts, ".")
          prefix = parts[1]
          for (index_part = 2; index_part <= count; index_part++) {
            prefix = prefix "." parts[index_part]
            if (prefix in type) break
          }
          print type[prefix], type[path[line]]
        }
        print top, top
      }' "$out/hierarchy.txt" | sort -u > "$out/unit_modules.txt"

    listed=" "
    for line in "${units[@]}"; do
      read -r unit _ <<< "$line"
      listed+="$unit "
    done
    for file in $gate_files; do
      if [ -f "$gold/$file" ] && cmp -s "$gold/$file" "$file"; then
        continue
      fi
      module=$(basename "$file" .sv)
      owners=$(awk -v module="$module" '$2 == module {print $1}' "$out/unit_modules.txt" | sort -u)
      if [ -z "$owners" ]; then
        summary+=("$file changed since release 2.1 and is instanced nowhere below $top")
        status=1
      fi
      for owner in $owners; do
        if [[ "$listed" != *" $owner "* ]]; then
          summary+=("$file changed since release 2.1, so unit $owner must be listed")
          status=1
        fi
      done
    done
  fi
fi

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

printf 'equiv_release: %s\n' "${summary[@]}"
if [ -n "$trial_unit" ]; then
  if [ $status -eq 0 ]; then
    echo "EQUIV_RELEASE_TRIAL PASS: $(basename "$trial_patch") is found"
  else
    echo "EQUIV_RELEASE_TRIAL FAIL: $(basename "$trial_patch") is not found"
  fi
else
  if [ $status -eq 0 ]; then
    echo "EQUIV_RELEASE PASS"
  else
    echo "EQUIV_RELEASE FAIL"
  fi
fi
exit $status
