#!/usr/bin/env bash
# domain resets from RESET: the management block, the frame buffer and the ports at the first
# cycle after each reset, then the same bench on bad inputs that its checks must catch
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/resets
mkdir -p "$out"
cd "$root"
status=0

flags=(--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_resets -o tb)
rtl=(sim/ecp5/*.v rtl/common/*.sv rtl/top/clk_gen.sv rtl/top/mgmt.sv rtl/top/mgmt_spi.sv rtl/top/mgmt_counters.sv
     rtl/top/mgmt_mdio.sv rtl/top/mgmt_flash.sv rtl/top/link_io.sv rtl/lane/result_fifo.sv rtl/core/lane_fifo.sv)
eth=()
for file in rtl/eth/*.sv; do
    [ "$file" = rtl/eth/udp_mac_top.sv ] || eth+=("$file")
done

verilator "${flags[@]}" -Mdir "$out/obj" "${rtl[@]}" "${eth[@]}" rtl/eth/udp_mac_top.sv rtl/link/link_frame_buf.sv \
    tb/unit/resets/tb_resets.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL tb_resets: build"; exit 1; }
timeout 300 "$out/obj/tb" > "$out/run.log" 2>&1
grep -E '^(ERROR|PASS|FAIL|tx reset)' "$out/run.log"
grep -q '^PASS tb_resets' "$out/run.log" || status=1

# bad offer: the result sender starts its datagram in the last cycle of the TX reset
timeout 300 "$out/obj/tb" +offer_in_reset > "$out/early_offer.log" 2>&1
if grep -q '^FAIL tb_resets' "$out/early_offer.log" && grep -q 'presented in cycle -1' "$out/early_offer.log" \
        && grep -q 'not the datagram offered' "$out/early_offer.log"; then
    echo "PASS bad offer caught: datagram started in the last cycle of the TX reset"
else
    echo "FAIL bad offer not caught"
    status=1
fi

# planted fault: the core side takes a link reset at once instead of between frames
sed 's/else if (at_header \&\& !fire)/else/' rtl/link/link_frame_buf.sv > "$out/link_frame_buf_cut.sv"
if cmp -s rtl/link/link_frame_buf.sv "$out/link_frame_buf_cut.sv"; then
    echo "FAIL planted fault: the frame boundary condition was not found"
    exit 1
fi
verilator "${flags[@]}" -Mdir "$out/cut" "${rtl[@]}" "${eth[@]}" rtl/eth/udp_mac_top.sv "$out/link_frame_buf_cut.sv" \
    tb/unit/resets/tb_resets.sv > "$out/cut_build.log" 2>&1 \
    || { tail -30 "$out/cut_build.log"; echo "FAIL tb_resets: planted fault build"; exit 1; }
timeout 300 "$out/cut/tb" > "$out/cut_run.log" 2>&1
if grep -q '^FAIL tb_resets' "$out/cut_run.log" && grep -q 'frame 1 not taken whole' "$out/cut_run.log"; then
    echo "PASS planted fault caught: frame 1 not taken whole"
else
    echo "FAIL planted fault not caught"
    status=1
fi

# planted fault: the lane queues' entry registers leave the TX reset a cycle before the stager
perl -0pe 's/always_ff \@\(posedge clk_tx or posedge rst_queue\) begin\n(\s+)if \(rst_queue\) begin\n(\s+)arrived /always_ff \@(posedge clk_tx or posedge rst_tx) begin\n$1if (rst_tx) begin\n$2arrived /' \
    rtl/eth/udp_mac_top.sv > "$out/udp_mac_top_early.sv"
if cmp -s rtl/eth/udp_mac_top.sv "$out/udp_mac_top_early.sv"; then
    echo "FAIL planted fault: the lane queue entry register was not found"
    exit 1
fi
verilator "${flags[@]}" -Mdir "$out/early" "${rtl[@]}" "${eth[@]}" "$out/udp_mac_top_early.sv" rtl/link/link_frame_buf.sv \
    tb/unit/resets/tb_resets.sv > "$out/early_build.log" 2>&1 \
    || { tail -30 "$out/early_build.log"; echo "FAIL tb_resets: planted fault build"; exit 1; }
timeout 300 "$out/early/tb" > "$out/early_run.log" 2>&1
if grep -q 'lane 0 queue took a transfer while the stager was in reset' "$out/early_run.log"; then
    echo "PASS planted fault caught: lane queue took a word in the TX reset"
else
    echo "FAIL planted fault not caught: lane queue entry released early"
    status=1
fi

exit $status
