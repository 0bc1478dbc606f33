#!/usr/bin/env bash
# Prints the throughput window of the workload run in ns: scripts/workload_window.sh [--check TOML] [REVISION]
# With --check, the [power] window of that sign-off configuration must equal the printed one.
set -euo pipefail

fail() {
  echo "workload_window: FAIL $*" >&2
  exit 1
}

config=""
revision=""
while [ $# -gt 0 ]; do
  case "$1" in
    --check) [ $# -ge 2 ] || fail "--check needs a file"; config=$(readlink -f "$2"); shift ;;
    -*) fail "unknown option $1" ;;
    *) [ -z "$revision" ] || fail "more than one revision given"; revision=$1 ;;
  esac
  shift
done
[ -z "$config" ] || [ -f "$config" ] || fail "missing file $config"

cd "$(dirname "$0")/.."
project=$(pwd)

for tool in verilator python3 git make; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

dir=${WINDOW_DIR:-build/workload_window}/${revision:-tree}
rm -rf "$dir"
mkdir -p "$dir"
dir=$(readlink -f "$dir")

# Sources of the revision, or the working tree
if [ -n "$revision" ]; then
  git rev-parse --verify -q "$revision^{commit}" > /dev/null || fail "no commit $revision"
  mkdir -p "$dir/source"
  git archive "$revision" design.json rtl tb tests/cases | tar -x -C "$dir/source"
  root=$dir/source
else
  root=$project
fi
cd "$root"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"] or []))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do
  models+=("$sram/$macro.v")
done
for file in tb/wme_tb.sv tests/cases/workload.hex "${rtl[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

# Bench, RTL and probe as two top modules, with sign-off's simulator and clock
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$dir/obj" --prefix Vbench -o bench -Itb -Irtl "${models[@]}" "${rtl[@]}" tb/wme_tb.sv \
    "$project/scripts/workload_window.sv" -j 3 > "$dir/build.log" 2>&1; then
  grep -i 'error' "$dir/build.log" | head -20 >&2
  fail "build error (log: $dir/build.log)"
fi

"$dir/obj/bench" +verilator+seed+1 +test=workload "+period_ns=$period" > "$dir/run.log" 2>&1 ||
  fail "the workload run stopped (log: $dir/run.log)"
grep -q '^BENCH PASS$' "$dir/run.log" || fail "the workload run did not pass (log: $dir/run.log)"
grep '^WINDOW ' "$dir/run.log" | sed 's/^WINDOW //'

window=$(sed -n 's/^WINDOW throughput from cycle [0-9]* at \([0-9.]*\) ns to cycle [0-9]* at \([0-9.]*\) ns.*/\1 \2/p' "$dir/run.log")
[ -n "$window" ] || fail "the probe found no throughput window (log: $dir/run.log)"
[ -n "$config" ] || exit 0

# Window of the configuration against the probe's, to the picosecond
python3 - "$config" $window << 'END'
import sys, tomllib
config, start, end = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
power = tomllib.load(open(config, "rb")).get("power", {})
given = (power.get("from_ns"), power.get("to_ns"))
if None in given or abs(given[0] - start) > 0.0005 or abs(given[1] - end) > 0.0005:
    sys.exit(f"workload_window: FAIL {config} has [power] {given[0]} to {given[1]} ns, the run {start:.3f} to {end:.3f} ns")
print(f"workload_window: PASS, {config} has the window {start:.3f} to {end:.3f} ns")
END
