#!/usr/bin/env bash
# Pool testbench runner
#
# Usage: tb/run_bench.sh [-f FILELIST] [-o BUILD_DIR] [-D NAME=VALUE]... [-p PLUSARGS] [RUN...]
#
# FILELIST holds one source path a line, relative to the project root. Without
# it the design is rtl/mpa_pkg.sv, the other rtl/*.sv and tb/models/*.v, and the
# build defines MPA_POOL_RTL, so that every white-box probe must bind. The probes
# of tb/mpa_pool_probes.sv are built in either way, and bind only into RTL units.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

file_list=""
build_dir=build/tb_bench
defines=()
plusargs=""
while getopts "f:o:D:p:h" option; do
  case $option in
    f) file_list=$OPTARG ;;
    o) build_dir=$OPTARG ;;
    D) defines+=("+define+$OPTARG") ;;
    p) plusargs=$OPTARG ;;
    *) sed -n '4,9s/^# \{0,1\}//p' "$0"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(idle workload churn collisions ecc hot_table core_reset cfg_reset both_resets reset_min first_access
    ecc_sweep)
fi

# Collect the sources
sources=()
if [ -n "$file_list" ]; then
  [ -f "$file_list" ] || { echo "run_bench: no file list $file_list" >&2; exit 2; }
  while read -r line; do
    line=${line%%#*}
    line=$(echo "$line" | xargs)
    [ -n "$line" ] && sources+=("$line")
  done < "$file_list"
else
  [ -f rtl/mpa_pkg.sv ] || { echo "run_bench: rtl/mpa_pkg.sv is missing" >&2; exit 2; }
  sources+=(rtl/mpa_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/mpa_pkg.sv ] || sources+=("$file")
  done
  sources+=(tb/models/*.v)
  defines+=("+define+MPA_POOL_RTL")
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "run_bench: source $file is missing" >&2; exit 2; }
done

# Build once
mkdir -p "$build_dir"
echo "run_bench: building ${#sources[@]} design files, tb/mpa_pool_tb.sv and tb/mpa_pool_probes.sv in $build_dir"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module mpa_pool_tb -Mdir "$build_dir/obj" -o bench -j 4 "${defines[@]}" \
    "${sources[@]}" tb/mpa_pool_tb.sv tb/mpa_pool_probes.sv > "$build_dir/build.log" 2>&1; then
  grep -E "%Error|error:" "$build_dir/build.log" | head -20 >&2 || true
  echo "run_bench: build failed, see $build_dir/build.log" >&2
  exit 1
fi
printf "run_bench: built in %.0f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each and judge its last line
failed=0
total=0
for run in "${runs[@]}"; do
  log=$build_dir/$run.log
  start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  timeout 300 "$build_dir/obj/bench" "+test=$run" $plusargs > "$log" 2>&1
  code=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(sed -n '/^- .*Verilog \$finish\|^- S i m u l a t i o n/q;p' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -1 || true)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
    printf "run_bench: %-13s PASS  %6.1f s  %s\n" "$run" "$seconds" "$figures"
  else
    reason=$(grep -B1 "BENCH FAIL" "$log" | head -1 || true)
    [ $code -eq 124 ] && reason="timed out after 300 s"
    [ -n "$reason" ] || reason=$(tail -1 "$log")
    printf "run_bench: %-13s FAIL  %6.1f s  %s\n" "$run" "$seconds" "$reason"
    failed=$((failed + 1))
  fi
done

printf "run_bench: %d of %d runs failed, %.1f s of simulation\n" "$failed" "${#runs[@]}" "$total"
[ $failed -eq 0 ]
