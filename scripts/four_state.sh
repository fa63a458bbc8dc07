#!/usr/bin/env bash
# Icarus four-state runs of both levels; with --fault, of copies whose control outputs have lost their reset
set -eu
cd "$(dirname "$0")/.."
out=build/four_state
mkdir -p "$out"
rtl=rtl

if [ "${1:-}" = "--fault" ]; then
    rm -rf "$out/fault_rtl"
    cp -r rtl "$out/fault_rtl"
    sed -i 's/beam_out_valid <= 1'"'"'b0;/beam_out_valid <= beam_out_valid;/' "$out/fault_rtl/beam_sum.sv"
    sed -i 's/cfg_ack <= 1'"'"'b0;/cfg_ack <= cfg_ack;/' "$out/fault_rtl/ttd_part.sv"
    cmp -s rtl/beam_sum.sv "$out/fault_rtl/beam_sum.sv" && { echo "fault not planted in beam_sum.sv"; exit 2; }
    cmp -s rtl/ttd_part.sv "$out/fault_rtl/ttd_part.sv" && { echo "fault not planted in ttd_part.sv"; exit 2; }
    rtl="$out/fault_rtl"
fi

status=0
for level in top part; do
    iverilog -g2012 -o "$out/$level.vvp" -s "four_state_${level}_tb" "tb/four_state_${level}_tb.sv" tb/macros/*.v "$rtl"/*.sv 2> "$out/$level.compile.log" \
        || { cat "$out/$level.compile.log"; exit 1; }
    vvp -n "$out/$level.vvp" > "$out/$level.log"
    grep "^FOUR-STATE" "$out/$level.log"
    grep -q "^FOUR-STATE PASS" "$out/$level.log" || status=1
done
exit $status
