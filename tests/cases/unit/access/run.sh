#!/usr/bin/env bash
# unit benches of the AXI slave, the TAP and the register bridge, in Verilator
set -euo pipefail

root="$(cd "$(dirname "$0")/../../../.." && pwd)"
out="$root/build/access"
mkdir -p "$out"
cd "$root"

verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -j 4 \
  --Mdir "$out/axi" --top-module tseq_axi_slave_tb \
  rtl/common/tseq_pkg.sv rtl/common/tseq_sync.sv rtl/common/tseq_revision_cell.sv \
  tb/cells/TIEHIx1_ASAP7_75t_R.sv tb/cells/TIELOx1_ASAP7_75t_R.sv \
  rtl/top/tseq_axi_slave.sv rtl/top/tseq_axi_regs.sv rtl/top/tseq_reg_bridge.sv rtl/top/tseq_cfg_fanout.sv \
  tests/cases/unit/access/tseq_axi_slave_tb.sv >"$out/axi.build.log" 2>&1 || { cat "$out/axi.build.log"; exit 1; }
"$out/axi/Vtseq_axi_slave_tb"

verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -j 4 \
  --Mdir "$out/tap" --top-module tseq_tap_tb \
  rtl/common/tseq_pkg.sv rtl/common/tseq_sync.sv rtl/common/tseq_revision_cell.sv \
  tb/cells/TIEHIx1_ASAP7_75t_R.sv tb/cells/TIELOx1_ASAP7_75t_R.sv \
  rtl/top/tseq_tap.sv rtl/top/tseq_tap_fsm.sv rtl/top/tseq_tap_command.sv \
  tests/cases/unit/access/tseq_tap_tb.sv >"$out/tap.build.log" 2>&1 || { cat "$out/tap.build.log"; exit 1; }
"$out/tap/Vtseq_tap_tb"

verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -j 4 \
  --Mdir "$out/bridge" --top-module tseq_reg_bridge_tb \
  rtl/top/tseq_reg_bridge.sv \
  tests/cases/unit/access/tseq_reg_bridge_tb.sv >"$out/bridge.build.log" 2>&1 || { cat "$out/bridge.build.log"; exit 1; }
"$out/bridge/Vtseq_reg_bridge_tb"
