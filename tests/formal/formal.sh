#!/usr/bin/env bash
# Formal checks of the clk_core units and their planted faults (yosys with read_slang, SymbiYosys)
set -euo pipefail
cd "$(dirname "$0")/../.."

ROOT=$PWD
HERE=$ROOT/tests/formal
FORMAL_DIR=${FORMAL_DIR:-build/formal}
JOBS=${JOBS:-3}
# The bounded check of the source reached only 14 of its 20 frames in 313 s with the physical flow
# running beside it, so each check gets 900 s.
TIMEOUT=${TIMEOUT:-900}

# Build commits of releases 1.2 and 1.5, and the commit that reworked the slot control's ready logic
RELEASE_1_2=3c6130c
RELEASE_1_5=280b695
SLOT_CTRL_REWORK=55d17fa

# Checks: name, unit, first and second RTL tree, method, depth, ports compared
# Method bmc is bounded (abc bmc3) at a depth that covers two passes of the unit's pipeline after
# the first clear, pdr is unbounded (abc pdr), and induction is k-induction with k = depth (smtbmc
# with yices). A comparison by induction also proves the register lemmas in registers/UNIT.txt.
# "control" compares valid, slot and table ports only, "all" adds data and overflow, and "owed"
# compares all ports with the clears that make an owed count included.
CHECKS="
slot_ctrl           wme_slot_ctrl  release_1_2    working_tree  bmc        24  all
source              wme_source     release_1_2    working_tree  bmc        20  control
source_data         wme_source     release_1_2    working_tree  induction  8   all
arith               wme_arith      release_1_2    working_tree  induction  4   all
biquad              wme_biquad     release_1_2    working_tree  bmc        16  control
biquad_data         wme_biquad     release_1_2    working_tree  induction  4   all
output              wme_output     release_1_2    working_tree  bmc        10  all
slot_ctrl_rework    wme_slot_ctrl  before_rework  release_1_2   pdr        -   all
slot_ctrl_1_5       wme_slot_ctrl  release_1_5    working_tree  pdr        -   owed
biquad_selects_1_2  wme_biquad     -              release_1_2   induction  8   all
biquad_selects      wme_biquad     -              working_tree  induction  8   all
"

check_line() {
  awk -v c="$1" '$1 == c' <<< "$CHECKS"
}

mkdir -p "$FORMAL_DIR"
FORMAL_DIR=$(cd "$FORMAL_DIR" && pwd)

# RTL trees
# Release 1.2 comes from its build commit. A commit that cannot be read fails the run.
prepare_trees() {
  rm -rf "$FORMAL_DIR/trees"
  mkdir -p "$FORMAL_DIR/trees/release_1_2" "$FORMAL_DIR/trees/release_1_5" "$FORMAL_DIR/trees/working_tree" \
    "$FORMAL_DIR/trees/before_rework"
  git archive "$RELEASE_1_2" rtl | tar -x -C "$FORMAL_DIR/trees/release_1_2"
  git archive "$RELEASE_1_5" rtl | tar -x -C "$FORMAL_DIR/trees/release_1_5"
  cp -r rtl "$FORMAL_DIR/trees/working_tree/"
  cp -r "$FORMAL_DIR/trees/release_1_2/rtl" "$FORMAL_DIR/trees/before_rework/"
  git show "$SLOT_CTRL_REWORK^:rtl/wme_slot_ctrl.sv" > "$FORMAL_DIR/trees/before_rework/rtl/wme_slot_ctrl.sv"
}

# One design of a comparison, flattened, with its clock gates turned into register enables, the
# unit renamed to TAG_UNIT and a port stub for the comparison top. The slot control's step_ready
# port only keeps its register's name in the netlist, and some releases lack it, so it is taken in.
prepare_design() {
  local tree=$1 unit=$2 tag=$3 out=$4
  local internal=""
  if [ "$unit" = wme_slot_ctrl ]; then
    internal="delete -port $unit/step_ready"
  fi
  yosys -q -l "$out/${tag}_prepare.log" -p "
    read_slang --top $unit $tree/rtl/*.sv $HERE/macros.sv
    delete a:anyseq %ci1 t:\$buf %i
    proc
    flatten
    opt_clean
    memory_map
    opt_clean
    formalff -declockgate
    opt_clean
    select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
    $internal
    rename $unit ${tag}_$unit
    write_rtlil $out/${tag}_$unit.il
    blackbox =*
    write_verilog -blackboxes $out/${tag}_${unit}_stub.v
  " > /dev/null
}

# Every macro of the first design gives its rows and write requests to the second design's copy.
# Both designs must have the same macros.
macro_links() {
  local unit=$1 out=$2
  local old_macros new_macros
  old_macros=$(sed -n 's/^  wire width [0-9]* \\\(.*\)\.shared$/\1/p' "$out/old_$unit.il" | sort)
  new_macros=$(sed -n 's/^  wire width [0-9]* \\\(.*\)\.shared$/\1/p' "$out/new_$unit.il" | sort)
  if [ "$old_macros" != "$new_macros" ]; then
    echo "macros differ between the designs: [$old_macros] [$new_macros]" >&2
    return 1
  fi
  for macro in $old_macros; do
    echo "connect -set \\u_new.$macro.shared \\u_old.$macro.shared"
    echo "connect -set \\u_old.$macro.reference_request \\u_old.$macro.write_request"
    echo "connect -set \\u_new.$macro.reference_request \\u_old.$macro.write_request"
  done
}

options_for() {
  case "$1" in
    bmc)       printf 'mode bmc\ndepth %s\n' "$2" ;;
    pdr)       printf 'mode prove\n' ;;
    induction) printf 'mode prove\ndepth %s\n' "$2" ;;
  esac
}

engine_for() {
  case "$1" in
    bmc)       echo "abc bmc3" ;;
    pdr)       echo "abc pdr" ;;
    induction) echo "smtbmc yices" ;;
  esac
}

# One check on the given trees. Writes a result line NAME STATUS METHOD DEPTH SECONDS FRAMES to
# RESULT, where FRAMES counts the steps that bmc3 finished, so a time-out shows how far it got.
run_check() {
  local name=$1 unit=$2 old_tree=$3 new_tree=$4 mode=$5 depth=$6 compare=$7 work=$8 result=$9
  local start status parameters=""
  if [ "$compare" = control ]; then
    parameters="-G COMPARE_DATA=0"
  elif [ "$compare" = owed ]; then
    parameters="-G OWED=1"
  fi
  start=$(date +%s)
  rm -rf "$work"
  mkdir -p "$work"

  if [ "${name%_1_2}" = biquad_selects ]; then
    cat > "$work/check.sby" <<EOF
[options]
$(options_for "$mode" "$depth")
timeout $TIMEOUT

[engines]
$(engine_for "$mode")

[script]
read_slang --top biquad_selects $new_tree/rtl/*.sv macros.sv biquad_environment.sv biquad_selects.sv
delete a:anyseq %ci1 t:\$buf %i
hierarchy -top biquad_selects
proc
flatten
opt_clean
memory_map
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr

[files]
$HERE/macros.sv
$HERE/biquad_environment.sv
$HERE/biquad_selects.sv
EOF
  elif [ "$mode" = induction ]; then
    prepare_design "$old_tree" "$unit" old "$work"
    prepare_design "$new_tree" "$unit" new "$work"
    local top=miter_${unit#wme_}
    local links
    links=$(macro_links "$unit" "$work")
    (
      cd "$work"
      yosys -q -l combined.log -p "
        read_slang --top $top $parameters $new_tree/rtl/wme_pkg.sv old_${unit}_stub.v new_${unit}_stub.v \
          $HERE/biquad_environment.sv $HERE/$top.sv
        read_rtlil old_$unit.il
        read_rtlil new_$unit.il
        hierarchy -top $top
        proc
        flatten
        $links
        hierarchy -top $top
        opt_clean
        opt_dff
        opt_clean
        write_rtlil combined.il
      " > /dev/null
    )
    python3 "$HERE/lemmas.py" "$work/combined.il" "$HERE/registers/${unit#wme_}.txt" "$work/lemmas.il" \
      > "$work/lemmas.log"
    cat > "$work/check.sby" <<EOF
[options]
$(options_for "$mode" "$depth")
timeout $TIMEOUT

[engines]
$(engine_for "$mode")

[script]
read_rtlil lemmas.il
opt_merge

[files]
$work/lemmas.il
EOF
  else
    prepare_design "$old_tree" "$unit" old "$work"
    prepare_design "$new_tree" "$unit" new "$work"
    local top=miter_${unit#wme_}
    local links
    links=$(macro_links "$unit" "$work")
    cat > "$work/check.sby" <<EOF
[options]
$(options_for "$mode" "$depth")
timeout $TIMEOUT
vcd off

[engines]
$(engine_for "$mode")

[script]
read_slang --top $top $parameters wme_pkg.sv old_${unit}_stub.v new_${unit}_stub.v biquad_environment.sv $top.sv
read_rtlil old_$unit.il
read_rtlil new_$unit.il
hierarchy -top $top
proc
flatten
$links
opt_clean

[files]
$new_tree/rtl/wme_pkg.sv
$work/old_${unit}_stub.v
$work/new_${unit}_stub.v
$work/old_$unit.il
$work/new_$unit.il
$HERE/biquad_environment.sv
$HERE/$top.sv
EOF
  fi

  if sby -f "$work/check.sby" > "$work/sby.log" 2>&1; then
    status=PASS
  else
    status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/sby.log" | tail -1)
    status=${status:-ERROR}
  fi

  # An induction that fails with a counterexample from a state that it could not rule out
  if [ "$status" = UNKNOWN ] && grep -q 'counterexample trace \[induction\]' "$work/sby.log"; then
    status=STEP_FAIL
  fi

  # A port left open would be a free input, which can open a clock gate at random
  if grep -q 'has no connection' "$work/sby.log"; then
    status=OPEN_PORT
  fi
  local frames
  frames=$(sed -n 's/.*engine_0: *\([0-9]*\) + :.*/\1/p' "$work/sby.log" | tail -1)
  if [ -n "$frames" ]; then
    frames=$(( frames + 1 ))
  fi
  echo "$name $status $mode $depth $(( $(date +%s) - start )) ${frames:--}" > "$result"
}

# Planted faults
# Each fault file is a sed script on one RTL file of the tree that its check takes as the second
# design. Its header names the check and the file. A fault that does not change the file is an error.
run_fault() {
  local fault=$1 result=$2
  local name check file tree line
  name=$(basename "$fault" .sed)
  check=$(sed -n 's/^# check: *//p' "$fault")
  file=$(sed -n 's/^# file: *//p' "$fault")
  line=$(check_line "$check")
  if [ -z "$line" ] || [ -z "$file" ]; then
    echo "fault_$name ERROR - - 0 -" > "$result"
    return
  fi
  read -r _ unit old_tree new_tree mode depth compare <<< "$line"
  tree=$FORMAL_DIR/faults/$name/tree
  rm -rf "$FORMAL_DIR/faults/$name"
  mkdir -p "$tree"
  cp -r "$FORMAL_DIR/trees/$new_tree/rtl" "$tree/"
  sed -i -f "$fault" "$tree/$file"
  if cmp -s "$tree/$file" "$FORMAL_DIR/trees/$new_tree/$file"; then
    echo "fault_$name NOT_APPLIED $mode $depth 0 -" > "$result"
    return
  fi
  local old_path=-
  if [ "$old_tree" != - ]; then
    old_path=$FORMAL_DIR/trees/$old_tree
  fi
  run_check "$check" "$unit" "$old_path" "$tree" "$mode" "$depth" "$compare" "$FORMAL_DIR/faults/$name/work" \
    "$FORMAL_DIR/faults/$name/result"
  read -r _ status _ _ seconds frames < "$FORMAL_DIR/faults/$name/result"
  echo "fault_$name $status $mode $depth $seconds $frames" > "$result"
}

# Jobs
selected=()
run_faults=1
run_checks=1
for argument in "$@"; do
  case "$argument" in
    --faults) run_checks=0 ;;
    *) selected+=("$argument"); run_faults=0 ;;
  esac
done

prepare_trees
rm -rf "$FORMAL_DIR/results"
mkdir -p "$FORMAL_DIR/results"

jobs_file=$FORMAL_DIR/jobs.txt
: > "$jobs_file"
if [ "$run_checks" = 1 ]; then
  while read -r name unit old_tree new_tree mode depth compare; do
    if [ -z "$name" ]; then
      continue
    fi
    if [ "${#selected[@]}" -gt 0 ] && ! printf '%s\n' "${selected[@]}" | grep -qx "$name"; then
      continue
    fi
    echo "check $name" >> "$jobs_file"
  done <<< "$CHECKS"
fi
if [ "$run_faults" = 1 ]; then
  for fault in "$HERE"/faults/*.sed; do
    echo "fault $fault" >> "$jobs_file"
  done
fi

run_job() {
  local kind=$1 what=$2
  if [ "$kind" = check ]; then
    local name unit old_tree new_tree mode depth compare
    read -r name unit old_tree new_tree mode depth compare <<< "$(check_line "$what")"
    local old_path=-
    if [ "$old_tree" != - ]; then
      old_path=$FORMAL_DIR/trees/$old_tree
    fi
    run_check "$name" "$unit" "$old_path" "$FORMAL_DIR/trees/$new_tree" "$mode" "$depth" "$compare" \
      "$FORMAL_DIR/checks/$name" "$FORMAL_DIR/results/$name"
  else
    run_fault "$what" "$FORMAL_DIR/results/fault_$(basename "$what" .sed)"
  fi
}
export -f run_job run_check run_fault prepare_design macro_links options_for engine_for check_line
export ROOT HERE FORMAL_DIR TIMEOUT CHECKS

start=$(date +%s)
xargs -P "$JOBS" -L 1 bash -c 'run_job "$@"' _ < "$jobs_file" || true

# Summary
# A check passes on PASS. A fault passes when its check fails on it, with a trace from reset (FAIL)
# or with an induction step that breaks a lemma or port property (STEP_FAIL). Anything else, a
# time-out or an undecided proof included, fails the run.
failed=0
printf '%-30s %-12s %-10s %6s %8s %7s\n' run status method depth seconds frames | tee "$FORMAL_DIR/summary.txt"
while read -r kind what; do
  if [ "$kind" = check ]; then
    result=$FORMAL_DIR/results/$what
    expected=PASS
  else
    result=$FORMAL_DIR/results/fault_$(basename "$what" .sed)
    expected=FAIL
  fi
  if [ -s "$result" ]; then
    read -r name status mode depth seconds frames < "$result"
  else
    name=$what status=MISSING mode=- depth=- seconds=- frames=-
  fi
  verdict=ok
  if [ "$expected" = FAIL ] && [ "$status" = STEP_FAIL ]; then
    verdict=ok
  elif [ "$status" != "$expected" ]; then
    verdict=WRONG
    failed=1
  fi
  printf '%-30s %-12s %-10s %6s %8s %7s  %s\n' "$name" "$status" "$mode" "$depth" "$seconds" "$frames" "$verdict" \
    | tee -a "$FORMAL_DIR/summary.txt"
done < "$jobs_file"
echo "formal: $(( $(date +%s) - start )) s with $JOBS jobs" | tee -a "$FORMAL_DIR/summary.txt"

if [ "$failed" = 1 ]; then
  echo "formal: FAIL"
  exit 1
fi
echo "formal: PASS"
