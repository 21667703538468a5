`timescale 1ns/1ps
module rgmii_phy #(
    parameter int PORT = 0
) (
    input  logic       txc,
    input  logic       tx_ctl,
    input  logic [3:0] txd,
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd
);
    import tb_pkg::*;

    string prefix;
    real ppm = 0;
    real phase_ns = 0;
    real down_at_ns = -1, up_at_ns = -1;
    real rxc_stop_ns = -1, rxc_stop_for_ns = 0;

    // card transmit side, low nibble and TX_EN on the rising edge of TXC
    logic [3:0] low_nibble;
    logic tx_en;
    byte_queue_t frame;
    bit in_frame = 0;
    int gap = 0;
    int frames = 0, bad_frames = 0, dropped_down = 0, cut_frames = 0, min_gap = 1 << 30;
    real frame_start, first_end = -1, last_end = -1;
    longint payload_bytes = 0;
    longint frame_bytes = 0;
    int payload_after_first = 0;

    always @(posedge txc) begin
        low_nibble = txd;
        tx_en = tx_ctl;
    end

    always @(negedge txc) begin
        logic [7:0] value;
        logic tx_er;
        value = {txd, low_nibble};
        tx_er = tx_ctl ^ tx_en;
        if (tx_en) begin
            if (!in_frame) begin
                in_frame = 1;
                frame.delete();
                frame_start = $realtime;
                if (frames > 0 && gap < 12)
                    fail($sformatf("port %0d: inter-frame gap of %0d bytes", PORT, gap));
                if (frames > 0 && gap < min_gap)
                    min_gap = gap;
            end
            if (tx_er && !(cut_from_ns >= 0 && $realtime >= cut_from_ns && $realtime <= cut_to_ns))
                fail($sformatf("port %0d: TX_ER asserted in a frame", PORT));
            frame.push_back(value);
        end else begin
            if (in_frame) begin
                in_frame = 0;
                gap = 0;
                finish_frame();
            end
            if (tx_er && !(cut_from_ns >= 0 && $realtime >= cut_from_ns && $realtime <= cut_to_ns))
                fail($sformatf("port %0d: TX_ER without TX_EN", PORT));
            gap++;
        end
    end

    function automatic void finish_frame();
        byte_queue_t body;
        logic [31:0] fcs;
        int length;

        frames++;
        frames_received++;
        for (int i = 0; i < 7; i++)
            if (i >= frame.size() || frame[i] != 8'h55) begin
                fail($sformatf("port %0d: preamble byte %0d is %02x", PORT, i, i < frame.size() ? frame[i] : 0));
                bad_frames++;
                return;
            end
        if (frame.size() < 8 + 64 && cut_from_ns >= 0 && $realtime >= cut_from_ns && $realtime <= cut_to_ns) begin
            cut_frames++;
            note($sformatf("port %0d: frame of %0d bytes in the reset window, not delivered", PORT, frame.size()));
            return;
        end
        if (frame.size() < 8 + 64 || frame[7] != 8'hD5) begin
            fail($sformatf("port %0d: SFD %02x, %0d bytes", PORT, frame.size() > 7 ? frame[7] : 0, frame.size()));
            bad_frames++;
            return;
        end
        for (int i = 8; i < frame.size(); i++)
            body.push_back(frame[i]);
        length = body.size() - 4;

        // self-test knobs: the checks below must catch these
        if (flip_byte && frames_received == 2) begin
            body[50] ^= 8'h01;
            note($sformatf("port %0d: byte 50 of the second frame flipped for the self-test", PORT));
        end
        if (drop_frame && frames_received == 2) begin
            note($sformatf("port %0d: second frame dropped for the self-test", PORT));
            return;
        end

        // a phy whose link is down puts nothing on the wire
        if (link_down_at(frame_start) || link_down_at($realtime)) begin
            dropped_down++;
            if (body.size() > 20)
                ip_id_next[PORT] = ((int'(body[18]) << 8 | int'(body[19])) + 1) & 16'hFFFF;
            note($sformatf("port %0d: frame of %0d bytes sent while the link was down, not delivered", PORT, body.size()));
            return;
        end

        fcs = crc32_of(body, 0, length);

        // a frame cut short by a reset of the transmitter is not delivered
        if (fcs != {body[length + 3], body[length + 2], body[length + 1], body[length]}
            && cut_from_ns >= 0 && $realtime >= cut_from_ns && $realtime <= cut_to_ns) begin
            cut_frames++;
            note($sformatf("port %0d: frame of %0d bytes with a bad FCS in the reset window, not delivered", PORT, body.size()));
            return;
        end
        if (fcs != {body[length + 3], body[length + 2], body[length + 1], body[length]}) begin
            fail($sformatf("port %0d: FCS %02x%02x%02x%02x, expected %08x", PORT, body[length + 3],
                           body[length + 2], body[length + 1], body[length], fcs));
            bad_frames++;
        end

        // egress rate counted from the end of the first frame
        if (first_end < 0)
            first_end = $realtime;
        else if (length >= 42)
            payload_after_first += (int'(body[38]) << 8 | int'(body[39])) - 8;
        last_end = $realtime;
        if (length >= 42)
            payload_bytes += (int'(body[38]) << 8 | int'(body[39])) - 8;
        frame_bytes += body.size();
        check_frame(PORT, body);
        if (dup_frame && frames_received == 2) begin
            note($sformatf("port %0d: second frame delivered twice for the self-test", PORT));
            check_frame(PORT, body);
        end
    endfunction

    function automatic bit link_down_at(real when);
        return down_at_ns >= 0 && when >= down_at_ns && !(up_at_ns >= 0 && when >= up_at_ns);
    endfunction

    function automatic real port_rate();
        if (frames < 3 || last_end <= first_end)
            return -1;
        return real'(payload_after_first) / (last_end - first_end) * 1000.0;
    endfunction

    function automatic void report();
        real rate;
        rate = port_rate();
        if (frames > 0)
            note($sformatf("port %0d: %0d frames (%0d bad, %0d sent while down, %0d cut by a reset), %0d UDP payload bytes, minimum gap %0d bytes, %s",
                           PORT, frames, bad_frames, dropped_down, cut_frames, payload_bytes, frames > 1 ? min_gap : 0,
                           rate < 0 ? "rate not measured" : $sformatf("%0.1f MB/s of payload after the first frame", rate)));
    endfunction

    // card receive side: in-band status (link up, 1000 Mb/s, full duplex) between frames
    initial begin
        real half;
        prefix = $sformatf("p%0d_", PORT);
        void'($value$plusargs({prefix, "ppm=%f"}, ppm));
        void'($value$plusargs({prefix, "phase_ns=%f"}, phase_ns));
        if ($value$plusargs({prefix, "down_at_us=%f"}, half)) down_at_ns = half * 1000;
        if ($value$plusargs({prefix, "up_at_us=%f"}, half)) up_at_ns = half * 1000;
        if ($value$plusargs({prefix, "rxc_stop_at_us=%f"}, half)) rxc_stop_ns = half * 1000;
        if ($value$plusargs({prefix, "rxc_stop_for_us=%f"}, half)) rxc_stop_for_ns = half * 1000;
        rxc = 0;
        rx_ctl = 0;
        rxd = 4'b1101;
        #(1.0 + phase_ns + PORT * 1.3);
        forever begin
            half = 4.0 * (1.0 + ppm * 1.0e-6);
            rxd[0] = !link_down_at($realtime);
            if (rxc_stop_ns >= 0 && $realtime >= rxc_stop_ns && $realtime < rxc_stop_ns + rxc_stop_for_ns) begin
                #(half);
                continue;
            end
            #(half / 2) rxc = ~rxc;
            #(half / 2);
        end
    end

endmodule
