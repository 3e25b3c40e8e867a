#!/usr/bin/env bash
# Four-slice simulation of the pool
#
# Usage: tb/run_slices4.sh [-f FILELIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
exec "$root/tb/run_bench.sh" -o build/tb_slices4 -D MPA_NUM_SLICES=4 "$@" slices4
