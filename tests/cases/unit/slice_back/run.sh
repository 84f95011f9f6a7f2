#!/usr/bin/env bash
# unit benches of the slice back end and the slice top, in Verilator
set -euo pipefail

root="$(cd "$(dirname "$0")/../../../.." && pwd)"
out="$root/build/slice_back"
mkdir -p "$out"
cd "$root"
status=0

common=(rtl/common/tseq_pkg.sv rtl/common/tseq_rf_128x64.sv rtl/common/tseq_clock_gate.sv
        rtl/models/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv)
back=(rtl/slice/tseq_match.sv rtl/slice/tseq_vec_buffer.sv rtl/slice/tseq_vec_pointer.sv
      rtl/slice/tseq_compare.sv rtl/slice/tseq_fail_counters.sv rtl/slice/tseq_fail_record.sv
      rtl/slice/tseq_run_counters.sv rtl/slice/tseq_lock_stats.sv rtl/slice/tseq_slice_back.sv rtl/slice/tseq_slice_bist.sv)
front=(rtl/slice/tseq_edge_finder.sv rtl/slice/tseq_phase_detect.sv rtl/slice/tseq_track_loop.sv
       rtl/slice/tseq_strobe_select.sv rtl/slice/tseq_resampler.sv rtl/slice/tseq_slice_front.sv)

# file lists for the four-state simulator, which make unit runs after these
printf '%s\n' "${common[@]}" "${back[@]}" tests/cases/unit/slice_back/tseq_slice_back_tb.sv > "$out/back.f"
printf '%s\n' "${common[@]}" "${front[@]}" "${back[@]}" rtl/slice/tseq_slice_regs.sv rtl/slice/tseq_slice.sv \
  tests/cases/unit/slice_back/tseq_slice_tb.sv > "$out/slice.f"

verilator --binary --timing --assert -Wno-fatal -j 4 \
  --Mdir "$out/back" --top-module tseq_slice_back_tb \
  "${common[@]}" "${back[@]}" \
  tests/cases/unit/slice_back/tseq_slice_back_tb.sv >"$out/back.build.log" 2>&1 || { cat "$out/back.build.log"; exit 1; }
"$out/back/Vtseq_slice_back_tb" || status=1

verilator --binary --timing --assert -Wno-fatal -j 4 \
  --Mdir "$out/slice" --top-module tseq_slice_tb \
  "${common[@]}" "${front[@]}" "${back[@]}" rtl/slice/tseq_slice_regs.sv rtl/slice/tseq_slice.sv \
  tests/cases/unit/slice_back/tseq_slice_tb.sv >"$out/slice.build.log" 2>&1 || { cat "$out/slice.build.log"; exit 1; }
"$out/slice/Vtseq_slice_tb" || status=1
exit "$status"
