#!/bin/sh
# Builds and runs the core smoke benches: run.sh BUILD_DIR [extra -G options for tb_core]
set -e
build=${1:?build folder}
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$build"
verilator --lint-only -Wall -Wno-fatal --top-module nectarine_cwb "$here/lint.vlt" "$root"/rtl/*.v "$root"/models/*.v "$here/icg_cell.v" \
  -Wno-LATCH -Wno-DECLFILENAME
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_merge -Mdir "$build/merge" \
  "$here/tb_merge.sv" "$root"/rtl/cwb_merge.v "$root"/rtl/cwb_merge_queue.v "$root"/rtl/cwb_icg.v \
  "$root"/rtl/cwb_data_ram.v "$root"/models/fakeram_256x128.v "$here/icg_cell.v" > "$build/merge.log"
"$build/merge/Vtb_merge"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_core -Mdir "$build/core" "$@" \
  "$here/tb_core.sv" "$root"/rtl/*.v "$root"/models/*.v "$here/icg_cell.v" > "$build/core.log"
"$build/core/Vtb_core"
