#!/usr/bin/env bash
# unit bench of the slice front end, in Verilator
set -euo pipefail

root="$(cd "$(dirname "$0")/../../../.." && pwd)"
out="$root/build/slice_front"
mkdir -p "$out"
cd "$root"

front=(rtl/slice/tseq_edge_finder.sv rtl/slice/tseq_phase_detect.sv rtl/slice/tseq_track_loop.sv
       rtl/slice/tseq_strobe_select.sv rtl/slice/tseq_resampler.sv rtl/slice/tseq_slice_front.sv)

verilator --binary --timing --assert -Wno-fatal -j 4 \
  --Mdir "$out/unit" --top-module tseq_slice_front_tb \
  "${front[@]}" tests/cases/unit/slice_front/tseq_slice_front_tb.sv >"$out/unit.build.log" 2>&1 || { cat "$out/unit.build.log"; exit 1; }
"$out/unit/Vtseq_slice_front_tb"
"$out/unit/Vtseq_slice_front_tb" +acquire
