# The Makefile exports the flow's settings, which every make below would take over. The bench's own
# make would link LIBS.
unset LEVEL THREADS PLATFORM_DIR TECH_LEF SC_LEF DONT_USE MACRO_LEFS LIBS SDC BUILD_DIR MAKEFLAGS MFLAGS MAKELEVEL

passed=0
failed=0
listed=0

# A failing step that signoff/pending lists under its own name, a key without a colon, stays open
count() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    printf "%-${name_width}s pass  %5d s\n" "$name" "$seconds"
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    listed=$((listed + 1))
    printf "%-${name_width}s OPEN  %5d s  (%s, listed in signoff/pending)\n" "$name" "$seconds" "$logs/$name.log"
  else
    failed=$((failed + 1))
    printf "%-${name_width}s FAIL  %5d s  (%s)\n" "$name" "$seconds" "$logs/$name.log"
    # The log's last lines, so that a run whose logs are gone still shows the cause
    tail -n 3 "$logs/$name.log" 2>/dev/null | cut -c1-160 | sed 's/^/    | /'
  fi
}

# Every step runs even when an earlier one failed, so that one run shows all that is wrong
step() {
  local name=$1 start=$SECONDS
  shift
  "$@" > "$logs/$name.log" 2>&1
  count "$name" $? $((SECONDS - start))
}
