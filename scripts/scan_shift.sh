#!/bin/bash
set -o pipefail

out=build/own_checks/scan
build=${BUILD_DIR:-build/ridgway_mag}
mkdir -p $out $out/cells

# NETLIST
# Written from the final or highest-stage database without taps and fillers,
# which have no simulation model.
netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
    odb=${ODB:-}
    [ -z "$odb" ] && [ -f $build/6_final.odb ] && odb=$build/6_final.odb
    [ -z "$odb" ] && odb=$(ls $build/[0-9]*_*.odb 2>/dev/null | awk -F/ '{split($NF, part, "_"); print part[1], $0}' | sort -n | tail -1 | cut -d' ' -f2)
    [ -z "$odb" ] && { echo "FAIL no netlist or database under $build"; exit 1; }
    netlist=$out/netlist.v
    echo "read_db $odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist" > $out/write_netlist.tcl
    openroad -no_init -exit $out/write_netlist.tcl > $out/write_netlist.log 2>&1 || { tail $out/write_netlist.log; exit 1; }
    echo "netlist written from $odb"
fi

echo "netlist $netlist"

# CHAINS
python3 scripts/scan_shift.py $netlist $out/chains.txt
structure=$?

# CUT CHAIN
# CUT_CHAIN cuts that chain in a copy of the netlist, which is traced and then
# shifted against the chains of the intact netlist.
if [ -n "$CUT_CHAIN" ]; then
    python3 scripts/scan_shift.py $netlist /dev/null $CUT_CHAIN $out/netlist_cut.v || exit 1
    netlist=$out/netlist_cut.v
    python3 scripts/scan_shift.py $netlist /dev/null > $out/cut_chains.log
    structure=$?
    grep FAIL $out/cut_chains.log
fi

# CELL MODELS
# Behavioural models from the Liberty functions, for the cell types in the
# netlist only. The clock gate has no function there and gets its own model.
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
masters=$(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' $netlist | sort -u | grep -v ICG)
libs=""
for lib in $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib.gz $kit/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib; do
    copy=$out/cells/$(basename $lib .gz)
    [ -f $copy ] || zcat -f $lib > $copy
    libs="$libs read_liberty -ignore_miss_func $copy;"
done
yosys -q -p "$libs select -none; $(for cell in $masters; do echo -n "select -add $cell; "; done) select -list-mod; write_verilog -noattr -selected $out/cells.v" > $out/cells.log 2>&1 \
    || { tail $out/cells.log; exit 1; }

# SHIFT
iverilog -g2012 -o $out/scan_shift.vvp -s scan_shift_tb model/macros/fakeram_256x64.v model/macros/fakeregfile_64x64.v \
    tests/cases/icg_model.v $out/cells.v $netlist tests/cases/scan_shift_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
vvp -n $out/scan_shift.vvp +chains=$out/chains.txt > $out/shift.log 2>&1
grep -E '^(chain|FIGURE|SCAN)' $out/shift.log
[ $structure -eq 0 ] && grep -q '^SCAN SHIFT PASS$' $out/shift.log
