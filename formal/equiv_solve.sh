# ---------------------------------------------------------------------------
# equiv_solve.sh    SBY proof of one prepared unit miter
# ---------------------------------------------------------------------------

# Sourced from the repository root by the equivalence scripts.
# equiv_solve UNIT WORK TIMEOUT CLOCK EXPECTED adds the verdict to the
# caller's summary array and returns 1 unless it is the expected one.
equiv_solve() {
  local unit=$1 work=$2 timeout=$3 clock=$4 expected=$5
  local start result elapsed line_number verdict

  sed -e "s/@TIMEOUT@/$timeout/" -e "/^@/{/^@$clock /!d;s/^@$clock //}" \
    formal/equiv.sby > "$work/equiv.sby"
  start=$SECONDS
  (cd "$work" && timeout $((timeout + 120)) sby -f equiv.sby > sby.log 2>&1)
  result=$?
  elapsed=$((SECONDS - start))
  grep -E 'Assert failed|failed assertion|summary:|DONE' "$work/sby.log" | sed 's/^SBY [0-9:]* //'

  # Name the output behind each failed assertion
  for line_number in $(grep -oE 'failed assertion .* at miter\.v:[0-9]+' "$work/sby.log" \
                       | sed -E 's/.*miter\.v:([0-9]+)/\1/' | sort -un); do
    echo "failed at miter.v:$line_number: $(sed -n "${line_number}p" "$work/miter.v" | sed 's/^ *//')"
  done

  # sby exit codes: 0 pass, 2 fail, 4 unknown, 8 timeout, 16 error
  case $result in
    0)  verdict=PASS ;;
    2)  verdict=FAIL ;;
    4)  verdict=UNKNOWN ;;
    8|124)  verdict=TIMEOUT ;;
    *)  verdict=ERROR ;;
  esac
  summary+=("$unit $verdict after $elapsed s")
  [ "$verdict" = "$expected" ]
}
