#!/bin/sh
# Builds and runs the slice smoke bench in Verilator under build/slice_rtl/smoke
set -e
cd "$(dirname "$0")/../.."
out=build/slice_rtl/smoke
mkdir -p $out
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module wcb_slice_smoke_tb -Irtl/common -Mdir $out -o smoke \
  rtl/common/wcb_pkg.sv rtl/common/wcb_clock_gate.sv rtl/common/wcb_sram_64x64.sv \
  sim/wcb_macro_writes_pkg.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv \
  rtl/slice/wcb_gf_pkg.sv $(ls rtl/slice/*.sv | grep -v wcb_gf_pkg.sv) \
  tests/slice/wcb_slice_smoke_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
$out/smoke "$@"
