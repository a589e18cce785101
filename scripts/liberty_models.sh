#!/bin/bash
# usage: scripts/liberty_models.sh OUT.v
# Verilog models of every kit cell, every Vt, from the kit's typical Liberty,
# with empty modules for taps, fill and decap, which have no logic but may
# stand in a netlist; made once
set -u
out=$1
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
[ -s "$out" ] && exit 0
read_commands=""
for vt in RVT LVT SLVT; do
  for lib in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
             SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    read_commands+="read_liberty -ignore_miss_func $library/asap7sc7p5t_$lib; "
  done
done
yosys -q -p "$read_commands write_verilog -noattr $out" >"$out.log" 2>&1 || { rm -f "$out"; exit 1; }
awk '/^MACRO/ { name = $2 } /^ *CLASS CORE (SPACER|WELLTAP)/ { print "module " name " ();\nendmodule" }' \
  "$library"/../../lef/asap7sc7p5t_28_*_1x_220121a.lef >>"$out"
