#!/bin/sh
# APB wait states by access: a probe, not a check (it gives no verdict)
# Builds a scratch copy of a product's bench with one added line that prints the wait states of
# every APB access, runs each of the product's bench runs at 943 ps and 869 ps, and prints how
# many accesses of each kind, address and outcome ended after each number of wait states.
# Usage, from the checkout's root after make eco-src and make parity-src:
#   sh runs/apb_waits_probe.sh eco|parity
set -eu
product=$1
src=build/$product/src
out=build/probe/apb-waits-$product
case $product in
    eco) models="$src/tb/macros/fakeram7_256x32.v"; design=design_eco.json ;;
    parity) models="parity/fakeram7_256x34.v"; design=design_parity.json ;;
    *) echo "apb_waits_probe: unknown product $product" >&2; exit 2 ;;
esac
[ -f "$src/patched.stamp" ] || { echo "apb_waits_probe: $src is not built" >&2; exit 1; }
mkdir -p "$out"
# the one added line, where the bench's transfer task (apb_transfer) counts the access
awk '/task automatic apb_transfer\(/ { inside = 1 }
     { print }
     inside && /^        apb_accesses\+\+;$/ {
         print "        $display(\"PROBE_APB %s %03h done %0d error %0d waits %0d\", access_kind(write), address, done, error, waits);"
         inside = 0 }' "$src/tb/dcmp_tb.sv" > "$out/dcmp_tb.sv"
[ "$(grep -c '^        \$display("PROBE_APB' "$out/dcmp_tb.sv")" -eq 1 ] \
    || { echo "apb_waits_probe: the probe line was not placed once" >&2; exit 1; }
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --output-split-cfuncs 1000 \
    --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module dcmp_tb -Mdir "$out" \
    -o Vdcmp_tb $rtl $models "$src/tb/macros/fakeregfile_64x64.v" "$src/tb/ICGx1_ASAP7_75t_R.sv" \
    "$out/dcmp_tb.sv" > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
runs=$(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
[ "$product" = eco ] && runs="$runs
+test=apbheld"
for period in 0.943 0.869; do
    echo "$runs" | while read -r args; do
        name=$(echo "$args" | sed 's/+//g; s/ /,/g')
        "$out/Vdcmp_tb" $args +period_ns=$period < /dev/null > "$out/$name-$period.log" 2>&1 || true
        grep -v '^- ' "$out/$name-$period.log" | tail -n 1 | grep -qx 'BENCH PASS' \
            || { echo "apb_waits_probe: $name at $period ns did not pass" >&2; exit 1; }
    done
done
echo "product $product: accesses by kind, address, done, pslverr and wait states (both periods, every run)"
cat "$out"/*.log | grep '^PROBE_APB' | awk '{print $2, $3, "done", $5, "pslverr", $7, "waits", $9}' | sort | uniq -c
