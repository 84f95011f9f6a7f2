#!/usr/bin/env bash
# unit benches of the top's core domain, in Verilator
set -euo pipefail

root="$(cd "$(dirname "$0")/../../../.." && pwd)"
out="$root/build/top_unit"
mkdir -p "$out"
cd "$root"

common="rtl/common/tseq_pkg.sv rtl/common/tseq_clock_gate.sv rtl/common/tseq_sram_64x256.sv
  rtl/common/tseq_sram_256x64.sv rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv
  tb/cells/ICGx1_ASAP7_75t_R.sv"

run() {
  local bench="$1"
  shift
  verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -j 4 \
    --Mdir "$out/$bench" --top-module "$bench" $common "$@" \
    "tests/cases/unit/top/$bench.sv" >"$out/$bench.build.log" 2>&1 || { cat "$out/$bench.build.log"; exit 1; }
  "$out/$bench/V$bench" | tee "$out/$bench.log"
  grep -q "^PASS $bench" "$out/$bench.log"
}

run tseq_vector_path_tb rtl/top/tseq_stream_in.sv rtl/top/tseq_staging.sv rtl/top/tseq_distribute.sv
run tseq_fail_log_tb rtl/top/tseq_record_queue.sv rtl/top/tseq_log_merge.sv rtl/top/tseq_log.sv rtl/top/tseq_pattern_done.sv
run tseq_bist_tb rtl/top/tseq_bist_ctrl.sv rtl/top/tseq_bist_engine.sv rtl/top/tseq_staging.sv rtl/top/tseq_log.sv
