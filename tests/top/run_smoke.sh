#!/bin/sh
# Builds and runs the top smoke bench in Verilator under build/top_rtl/smoke.
# SLICE names the partition's sources: the partition RTL by default, which runs the
# reduced sequence, or a behavioural stand-in with the same ports for the full one.
set -e
cd "$(dirname "$0")/../.."
out=build/top_rtl/smoke
mkdir -p $out
if [ -n "$SLICE" ]; then
  slice_files="$SLICE"
  defines=""
else
  slice_files="rtl/slice/wcb_gf_pkg.sv $(ls rtl/slice/*.sv | grep -v wcb_gf_pkg.sv) rtl/common/wcb_sram_64x64.sv sim/wcb_macro_writes_pkg.sv sim/fakeregfile_64x64.sv"
  defines="+define+REAL_SLICE"
fi
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style $defines \
  --top-module wcb_top_smoke_tb -Mdir $out -o smoke \
  rtl/common/wcb_pkg.sv rtl/common/wcb_sync.sv rtl/common/wcb_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv \
  $slice_files rtl/top/*.sv tests/top/wcb_top_smoke_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
$out/smoke "$@"
