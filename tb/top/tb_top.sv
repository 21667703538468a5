`timescale 1ns/1ps
module tb_top;
    import tb_pkg::*;

    logic clk_ref = 0;
    logic link0_clk_p, link1_clk_p, link0_frame_p, link1_frame_p;
    logic [7:0] link0_data_p, link1_data_p;
    logic link0_ret_p, link1_ret_p;
    logic [3:0] eth_txc, eth_tx_ctl, eth_rxc, eth_rx_ctl;
    logic [15:0] eth_txd, eth_rxd;
    logic mdc, phy_rst_n;
    wire mdio;
    logic flash_csn, flash_mosi;
    logic flash_miso = 1'b1;
    logic bmc_sck, bmc_csn, bmc_mosi;
    logic bmc_miso, bmc_alert_n;

    // board oscillator, 25 MHz, which stops low while ref_stopped is set
    real ref_ppm = 0;
    bit ref_stopped = 0;
    initial begin
        void'($value$plusargs("ref_ppm=%f", ref_ppm));
        forever begin
            #(20.0 * (1.0 + ref_ppm * 1.0e-6));
            if (!ref_stopped || clk_ref)
                clk_ref = ~clk_ref;
        end
    end

    assign (weak1, weak0) mdio = 1'b1;

    mdio_phy phy_management (
        .mdc  (mdc),
        .mdio (mdio)
    );

    qf_card_top dut (
        .clk_ref       (clk_ref),
        .link0_clk_p   (link0_clk_p),
        .link1_clk_p   (link1_clk_p),
        .link0_frame_p (link0_frame_p),
        .link1_frame_p (link1_frame_p),
        .link0_data_p  (link0_data_p),
        .link1_data_p  (link1_data_p),
        .link0_ret_p   (link0_ret_p),
        .link1_ret_p   (link1_ret_p),
        .eth_txc       (eth_txc),
        .eth_tx_ctl    (eth_tx_ctl),
        .eth_txd       (eth_txd),
        .eth_rxc       (eth_rxc),
        .eth_rx_ctl    (eth_rx_ctl),
        .eth_rxd       (eth_rxd),
        .mdc           (mdc),
        .mdio          (mdio),
        .phy_rst_n     (phy_rst_n),
        .flash_csn     (flash_csn),
        .flash_mosi    (flash_mosi),
        .flash_miso    (flash_miso),
        .bmc_sck       (bmc_sck),
        .bmc_csn       (bmc_csn),
        .bmc_mosi      (bmc_mosi),
        .bmc_miso      (bmc_miso),
        .bmc_alert_n   (bmc_alert_n)
    );

    link_ctrl #(.LINK(0)) link0 (
        .clk_p   (link0_clk_p),
        .frame_p (link0_frame_p),
        .data_p  (link0_data_p),
        .ret_p   (link0_ret_p)
    );

    link_ctrl #(.LINK(1)) link1 (
        .clk_p   (link1_clk_p),
        .frame_p (link1_frame_p),
        .data_p  (link1_data_p),
        .ret_p   (link1_ret_p)
    );

    rgmii_phy #(.PORT(0)) phy0 (
        .txc(eth_txc[0]), .tx_ctl(eth_tx_ctl[0]), .txd(eth_txd[3:0]),
        .rxc(eth_rxc[0]), .rx_ctl(eth_rx_ctl[0]), .rxd(eth_rxd[3:0])
    );
    rgmii_phy #(.PORT(1)) phy1 (
        .txc(eth_txc[1]), .tx_ctl(eth_tx_ctl[1]), .txd(eth_txd[7:4]),
        .rxc(eth_rxc[1]), .rx_ctl(eth_rx_ctl[1]), .rxd(eth_rxd[7:4])
    );
    rgmii_phy #(.PORT(2)) phy2 (
        .txc(eth_txc[2]), .tx_ctl(eth_tx_ctl[2]), .txd(eth_txd[11:8]),
        .rxc(eth_rxc[2]), .rx_ctl(eth_rx_ctl[2]), .rxd(eth_rxd[11:8])
    );
    rgmii_phy #(.PORT(3)) phy3 (
        .txc(eth_txc[3]), .tx_ctl(eth_tx_ctl[3]), .txd(eth_txd[15:12]),
        .rxc(eth_rxc[3]), .rx_ctl(eth_rx_ctl[3]), .rxd(eth_rxd[15:12])
    );

    bmc_spi bmc (
        .sck  (bmc_sck),
        .csn  (bmc_csn),
        .mosi (bmc_mosi),
        .miso (bmc_miso)
    );

`ifdef TB_PROBES
    `include "tb_probes.svh"
`endif
    `include "tb_ports.svh"
`ifdef TB_PROBES
    `include "tb_loss_sweep.svh"
`endif

    `include "tb_link_events.svh"

    // case files and run control
    string case_dir = "";
    string capture_path = "";
    real timeout_ns = 2.0e6;
    real settle_ns = 20000;
    real drain_ns = 100000;
    real linger_ns = 30000;
    real release_ns = -1;
    int release_epochs = 0;
    real min_port_rate = 0;
    real abort_limit_ns = -1;
    real fault_ns = -1;
    int refused_tags[$];
    bit bmc_check = 1;
    bit bmc_counters = 0;
    bit bmc_mdio = 0;
    real ref_stop_ns = -1;
    real relock_limit_ns = 400000;
    int expect_lost = -1;
    real alert_cleared_ns = -1;
    bit abort_required = 0;
    int retrain_port = -1;

    function automatic void read_knobs();
        string text;
        real number;
        int value;
        void'($value$plusargs("case=%s", case_dir));
        void'($value$plusargs("capture=%s", capture_path));
        if ($value$plusargs("timeout_us=%f", number)) timeout_ns = number * 1000;
        if ($value$plusargs("settle_us=%f", number)) settle_ns = number * 1000;
        if ($value$plusargs("drain_us=%f", number)) drain_ns = number * 1000;
        if ($value$plusargs("linger_us=%f", number)) linger_ns = number * 1000;
        void'($value$plusargs("error_limit=%d", error_limit));
        if ($value$plusargs("release_after_us=%f", number)) release_ns = number * 1000;
        void'($value$plusargs("release_epochs=%d", release_epochs));
        if ($value$plusargs("no_ip_id=%d", value)) check_ip_id = value == 0;
        if ($value$plusargs("cut_from_us=%f", number)) cut_from_ns = number * 1000;
        if ($value$plusargs("cut_to_us=%f", number)) cut_to_ns = number * 1000;
        if ($value$plusargs("flip_byte=%d", value)) flip_byte = value != 0;
        if ($value$plusargs("drop_frame=%d", value)) drop_frame = value != 0;
        if ($value$plusargs("dup_frame=%d", value)) dup_frame = value != 0;
        void'($value$plusargs("min_port_rate=%f", min_port_rate));
        if ($value$plusargs("abort_within_us=%f", number)) abort_limit_ns = number * 1000;
        if ($value$plusargs("fault_at_us=%f", number)) fault_ns = number * 1000;
        if ($value$plusargs("bmc_check=%d", value)) bmc_check = value != 0;
        if ($value$plusargs("bmc_counters=%d", value)) bmc_counters = value != 0;
        if ($value$plusargs("bmc_mdio=%d", value)) bmc_mdio = value != 0;
        if ($value$plusargs("ref_stop_for_us=%f", number)) ref_stop_ns = number * 1000;
        if ($value$plusargs("relock_within_us=%f", number)) relock_limit_ns = number * 1000;
        void'($value$plusargs("expect_lost=%d", expect_lost));
        if ($value$plusargs("abort_required=%d", value)) abort_required = value != 0;
        void'($value$plusargs("retrain_in_pause=%d", retrain_port));
        if ($value$plusargs("expect_refused=%s", text))
            parse_hex(text, refused_tags);
    endfunction

    // Aborts that send no datagram: port down (18), and a core reset (19), which leaves no
    // state to build one. A port that goes down after a link-loss abort flushes what the
    // lane still queues, the abort datagram included. The task may stop after any of its
    // datagrams.
    function automatic bit port_aborted(task_info info);
        return ((info.abort_allowed(18) && info.final_state == LANE_ABORTED && info.final_code == 18)
                || (info.abort_allowed(19) && info.final_state == LANE_LOST)
                || flushed_link_abort(info))
               && expected.exists(key_of(info.port, info.tag, info.lane));
    endfunction

    function automatic bit flushed_link_abort(task_info info);
        return info.final_state == LANE_ABORTED && info.final_code == 16
               && !abort_seen_time.exists(key_of(info.port, info.tag, info.lane))
               && port_went_down(info.port, 0, info.final_time);
    endfunction

    function automatic int datagrams_due();
        int count;
        count = datagrams_outstanding();
        foreach (tasks[i])
            if (port_aborted(tasks[i]))
                count -= expected[key_of(tasks[i].port, tasks[i].tag, tasks[i].lane)].size();
        return count;
    endfunction

    function automatic void drop_expected(int key);
        if (expected[key].size() == 0)
            return;
        note($sformatf("port %0d tag %04x lane %0d: %0d datagrams not sent after the abort",
                       key >> 24, key & 16'hFFFF, (key >> 16) & 8'hFF, expected[key].size()));
        expected[key].delete();
    endfunction

    // A link-loss abort always sends its datagram, and the lane reports ABORTED once the
    // datagram has left the result FIFO. The port's second staging buffer can then hold
    // it behind one full frame on the wire (1,538 byte times, 12.3 us), and the phy
    // records a frame at its end, so the report may come up to 13.5 us before it.
    function automatic void check_link_abort(task_info info);
        int key;
        key = key_of(info.port, info.tag, info.lane);
        if (flushed_link_abort(info))
            note($sformatf("task %s (%04x): ABORTED cause 16 at %0.3f us without its abort datagram, port %0d went down before",
                           info.name, info.tag, info.final_time / 1000.0, info.port));
        else if (!abort_seen_time.exists(key))
            fail($sformatf("task %s (%04x): reported ABORTED cause 16 at %0.3f us, no abort datagram arrived",
                           info.name, info.tag, info.final_time / 1000.0));
        else if (info.final_time < abort_seen_time[key] - 13500.0)
            fail($sformatf("task %s (%04x): reported ABORTED at %0.3f us, before its abort datagram at %0.3f us",
                           info.name, info.tag, info.final_time / 1000.0, abort_seen_time[key] / 1000.0));
        else
            note($sformatf("task %s (%04x): abort datagram at %0.3f us, ABORTED reported at %0.3f us",
                           info.name, info.tag, abort_seen_time[key] / 1000.0, info.final_time / 1000.0));
    endfunction

    function automatic real pause_from(int port);
        case (port)
            0: return phy0.pause_from_ns;
            1: return phy1.pause_from_ns;
            2: return phy2.pause_from_ns;
            default: return phy3.pause_from_ns;
        endcase
    endfunction

    function automatic real pause_until(int port);
        case (port)
            0: return phy0.pause_until_ns;
            1: return phy1.pause_until_ns;
            2: return phy2.pause_until_ns;
            default: return phy3.pause_until_ns;
        endcase
    endfunction

    // A datagram queued behind a paused port leaves only after the pause, and the
    // specification puts the abort datagram's transmission outside the abort time, so
    // for such a port the limit runs from the end of the pause. At most seven full
    // frames wait ahead of it (five in the result FIFO, two in the port's staging
    // buffers), 86.5 us on the wire.
    function automatic real abort_start(int port);
        if (pause_from(port) >= 0 && pause_from(port) <= fault_ns && pause_until(port) > fault_ns)
            return pause_until(port);
        return fault_ns;
    endfunction

    // first UP of each link in a new epoch
    real retrain_up_ns[2] = '{-1, -1};

    initial
        forever begin
            #50;
            if (retrain_up_ns[0] < 0 && link0.epochs > 0 && link0.up)
                retrain_up_ns[0] = $realtime;
            if (retrain_up_ns[1] < 0 && link1.epochs > 0 && link1.up)
                retrain_up_ns[1] = $realtime;
        end

    // a lost link must retrain while the port that holds its lane's datagrams is paused
    function automatic void check_retrain_in_pause();
        int retrained = 0;
        if (retrain_port < 0)
            return;
        if (pause_from(retrain_port) < 0) begin
            fail($sformatf("port %0d was never paused", retrain_port));
            return;
        end
        foreach (retrain_up_ns[n])
            if (retrain_up_ns[n] >= 0) begin
                retrained++;
                if (retrain_up_ns[n] >= pause_until(retrain_port))
                    fail($sformatf("link%0d up in a new epoch at %0.3f us, after the pause of port %0d ended at %0.3f us",
                                   n, retrain_up_ns[n] / 1000.0, retrain_port, pause_until(retrain_port) / 1000.0));
                else
                    note($sformatf("link%0d up in a new epoch at %0.3f us, port %0d paused until %0.3f us", n,
                                   retrain_up_ns[n] / 1000.0, retrain_port, pause_until(retrain_port) / 1000.0));
            end
        if (retrained == 0)
            fail("no link came up in a new epoch");
    endfunction

    // The lost bits of ALERT are set by the first training, so they are cleared once both
    // links are up, before any fault of the case.
    initial begin
        #1;
        if (expect_lost >= 0) begin
            wait (link0.up && link1.up);
            bmc.write(16'h0002, 32'h3);
            alert_cleared_ns = $realtime;
            note("bmc: ALERT link lost bits cleared");
            if (fault_ns >= 0 && alert_cleared_ns > fault_ns)
                fail($sformatf("bmc: ALERT cleared at %0.3f us, after the fault", alert_cleared_ns / 1000.0));
        end
    end

    // Domain resets through RESET (0x0006). The write of reset_bits takes effect at
    // reset_at_us, then RESET and STATUS are read back, and a write of 0 ends the held
    // resets reset_ns after the first write. Pulse bits end by themselves.
    localparam logic [15:0] RESET_ADDRESS = 16'h0006;
    real reset_at_ns = -1;
    real reset_hold_ns = 32000;
    int reset_bits = 0;

    function automatic bit core_reset_case();
        return reset_bits[0] || reset_bits[8] || $test$plusargs("reset_open_tag");
    endfunction

    // STATUS bits that must read 0 while the resets of reset_bits are held
    function automatic logic [7:0] status_held_low();
        logic [7:0] mask;
        mask = {reset_bits[7:4], 2'b00, reset_bits[3:2]};
        if (reset_bits[0])
            mask = 8'hF3;
        if (reset_bits[1])
            mask[7:4] = 4'hF;
        return mask;
    endfunction

    initial begin
        real number;
        logic [31:0] words[$];
        if ($value$plusargs("reset_at_us=%f", number))
            reset_at_ns = number * 1000;
        void'($value$plusargs("reset_bits=%h", reset_bits));
        if ($value$plusargs("reset_ns=%f", number))
            reset_hold_ns = number;
        if (reset_at_ns >= 0) begin
            #(reset_at_ns - bmc.write_ns() - 1000);
            bmc.write(RESET_ADDRESS, reset_bits, reset_at_ns);
            note($sformatf("bmc: RESET written with %04x, last SCK edge at %0.3f us", reset_bits[15:0],
                           bmc.last_edge_ns / 1000.0));
            if (bmc.last_edge_ns > reset_at_ns + 1.0)
                fail($sformatf("bmc: RESET write ended %0.3f us late", (bmc.last_edge_ns - reset_at_ns) / 1000.0));
            if (reset_bits[7:0] != 0) begin
                bmc.read(RESET_ADDRESS, 1, words);
                if (words[0] != reset_bits[7:0])
                    fail($sformatf("bmc: RESET reads %08x while held, %08x expected", words[0], reset_bits[7:0]));
                bmc.read(16'h0001, 1, words);
                if ((words[0][7:0] & status_held_low()) != 0)
                    fail($sformatf("bmc: STATUS reads %08x while RESET holds %02x", words[0], reset_bits[7:0]));
                note($sformatf("bmc: RESET and STATUS (%08x) read while held", words[0]));
                bmc.write(RESET_ADDRESS, 0, reset_at_ns + reset_hold_ns);
                note($sformatf("bmc: RESET cleared, last SCK edge at %0.3f us", bmc.last_edge_ns / 1000.0));
                if (bmc.last_edge_ns > reset_at_ns + reset_hold_ns + 1.0)
                    fail($sformatf("bmc: RESET cleared %0.3f us late", (bmc.last_edge_ns - reset_at_ns - reset_hold_ns) / 1000.0));
            end
        end
    end

    // registers at the end of a case, read over the BMC port
    task automatic check_registers();
        logic [31:0] words[$];
        int epochs[2], acks[2];

        bmc.read(16'h0000, 7, words);
        if (words[0] != 32'h52514601)
            fail($sformatf("bmc: ID reads %08x", words[0]));
        if (words[6] != 0)
            fail($sformatf("bmc: RESET reads %08x at the end", words[6]));
        if (words[1][3:0] != 4'b0011 || words[1][7:4] != 4'hF)
            fail($sformatf("bmc: STATUS reads %08x, links up, none lost and every port up expected", words[1]));
        if (expect_lost >= 0) begin
            if (alert_cleared_ns < 0)
                fail("bmc: ALERT was never cleared");
            else if (words[2][1:0] != expect_lost[1:0])
                fail($sformatf("bmc: ALERT reads %08x, link lost bits %02b expected", words[2], expect_lost[1:0]));
            else
                note($sformatf("bmc: ALERT reads %08x, link lost bits as expected", words[2]));
        end

        epochs[0] = link0.cur_epoch;
        epochs[1] = link1.cur_epoch;
        acks[0] = link0.next_seq;
        acks[1] = link1.next_seq;
        bmc.read(16'h0018, 16, words);
        for (int n = 0; n < 2; n++) begin
            if (words[n][1:0] != 2'b01 || words[n][15:8] != epochs[n])
                fail($sformatf("bmc: LINK_STATUS%0d reads %08x, expected UP and epoch %0d", n, words[n], epochs[n]));
            if (bmc_counters && words[n][31:16] != acks[n])
                fail($sformatf("bmc: LINK_STATUS%0d reads ack %0d, the controller's next sequence number is %0d",
                               n, words[n][31:16], acks[n]));
        end
        for (int l = 0; l < 8; l++)
            if (words[8 + l][0])
                fail($sformatf("bmc: LANE_STATUS%0d reads %08x, the lane is still owned", l, words[8 + l]));
        note("bmc: ID, STATUS, RESET, LINK_STATUS and LANE_STATUS checked");
        if (bmc_counters)
            check_counters();
        if (bmc_mdio)
            check_mdio();
    endtask

    // one write and one read through MDIO_CMD, polled until the start bit clears
    task automatic mdio_command(input logic [31:0] command, output logic [31:0] data);
        logic [31:0] words[$];
        bmc.write(16'h0030, command);
        for (int poll = 0; poll < 20; poll++) begin
            bmc.read(16'h0030, 2, words);
            if (!words[0][31])
                break;
        end
        if (words[0][31])
            fail("bmc: MDIO command still busy after 20 polls");
        data = words[1];
    endtask

    task automatic check_mdio();
        logic [31:0] data;
        mdio_command({1'b1, 4'b0, 1'b0, 5'd2, 5'd4, 16'h01E1}, data);
        if (phy_management.writes != 1 || phy_management.last_phy != 2 || phy_management.last_register != 4
            || phy_management.last_data != 16'h01E1)
            fail($sformatf("mdio: write seen as phy %0d register %0d data %04x (%0d writes)", phy_management.last_phy,
                           phy_management.last_register, phy_management.last_data, phy_management.writes));
        mdio_command({1'b1, 4'b0, 1'b1, 5'd3, 5'd1, 16'h0000}, data);
        if (phy_management.reads != 1 || data[16:0] != {1'b1, phy_management.register_value(3, 1)})
            fail($sformatf("mdio: MDIO_DATA reads %08x after reading phy 3 register 1, %05x expected", data,
                           {1'b1, phy_management.register_value(3, 1)}));
        note("bmc: MDIO write and read checked");
    endtask

    // Loss of PLL lock at the end of a case. The management reset that follows must bring
    // MDIO_CMD and MDIO_DATA back to 0, which a two-state run shows only after a read of
    // non-zero data. FLASH_ADDR is set beforehand so that a missed reset is told apart.
    localparam logic [31:0] FLASH_ADDR_MARK = 32'h00A5_5A00;

`ifdef TB_PROBES
    real mgmt_reset_from_ns = -1, mgmt_reset_to_ns = -1;
    always @(posedge dut.rst_mgmt)
        mgmt_reset_from_ns = $realtime;
    always @(negedge dut.rst_mgmt)
        mgmt_reset_to_ns = $realtime;
`endif

    task automatic check_relock();
        logic [31:0] words[$], data;
        real restart_ns;
        int reads, epochs[2], polls;

        if (!bmc_mdio) begin
            fail("+ref_stop_for_us needs +bmc_mdio=1, whose MDIO read leaves non-zero data");
            return;
        end
        bmc.read(16'h0030, 2, words);
        if (words[0][31] || !words[1][16] || words[1][15:0] == 0) begin
            fail($sformatf("bmc: MDIO_CMD %08x and MDIO_DATA %08x before the PLL loss, an ended read of non-zero data expected",
                           words[0], words[1]));
            return;
        end
        bmc.write(16'h0041, FLASH_ADDR_MARK);

        // stop the reference until the PLL loses lock
        epochs[0] = link0.epochs;
        epochs[1] = link1.epochs;
        ref_stopped = 1;
        note($sformatf("clk_ref stopped for %0.1f us", ref_stop_ns / 1000.0));
        #(ref_stop_ns);
        ref_stopped = 0;
        restart_ns = $realtime;
        note("clk_ref restarted");

        // A read that spans the release of the management reset is ignored and returns 0,
        // so ID is polled until the port answers.
        polls = 0;
        do begin
            bmc.read(16'h0000, 1, words);
            polls++;
            if (words[0] != 0 && words[0] != 32'h52514601)
                fail($sformatf("bmc: ID reads %08x after the PLL loss", words[0]));
        end while (words[0] != 32'h52514601 && $realtime - restart_ns < 50000);
        if (words[0] != 32'h52514601) begin
            fail("bmc: ID not read back within 50 us of the clk_ref restart");
            return;
        end
        note($sformatf("bmc: ID read at %0.3f us, %0.1f us after the clk_ref restart, in read %0d", $realtime / 1000.0,
                       ($realtime - restart_ns) / 1000.0, polls));
`ifdef TB_PROBES
        if (mgmt_reset_from_ns < restart_ns - ref_stop_ns || mgmt_reset_to_ns < restart_ns)
            fail("probe: rst_mgmt was not asserted and released around the clk_ref stop");
        else
            note($sformatf("probe: rst_mgmt from %0.3f to %0.3f us", mgmt_reset_from_ns / 1000.0,
                           mgmt_reset_to_ns / 1000.0));
`endif

        // registers at their reset values
        bmc.read(16'h0030, 2, words);
        if (words[0] != 0)
            fail($sformatf("bmc: MDIO_CMD reads %08x after the management reset, 0 expected", words[0]));
        if (words[1] != 0)
            fail($sformatf("bmc: MDIO_DATA reads %08x after the management reset, 0 expected", words[1]));
        bmc.read(16'h0041, 1, words);
        if (words[0] != 0)
            fail($sformatf("bmc: FLASH_ADDR reads %08x after the PLL loss, so no management reset came", words[0]));
        note("bmc: MDIO_CMD, MDIO_DATA and FLASH_ADDR read 0 after the management reset");

        // MDIO reads again
        reads = phy_management.reads;
        mdio_command({1'b1, 4'b0, 1'b1, 5'd1, 5'd2, 16'h0000}, data);
        if (phy_management.reads != reads + 1 || data[16:0] != {1'b1, phy_management.register_value(1, 2)})
            fail($sformatf("mdio: MDIO_DATA reads %08x after reading phy 1 register 2 after the PLL loss, %05x expected",
                           data, {1'b1, phy_management.register_value(1, 2)}));
        else
            note("bmc: MDIO read checked after the PLL loss");

        // both links in a new epoch and every port up again
        polls = 0;
        do begin
            #10000;
            bmc.read(16'h0001, 1, words);
            polls++;
        end while (!(words[0][7:0] == 8'hF3 && link0.up && link1.up && link0.epochs > epochs[0] && link1.epochs > epochs[1])
                   && $realtime - restart_ns < relock_limit_ns);
        if (words[0][7:0] != 8'hF3 || !link0.up || !link1.up || link0.epochs <= epochs[0] || link1.epochs <= epochs[1])
            fail($sformatf("bmc: STATUS reads %08x %0.1f us after the clk_ref restart, controller up %0b%0b, new epochs %0d and %0d",
                           words[0], ($realtime - restart_ns) / 1000.0, link1.up, link0.up, link0.epochs - epochs[0],
                           link1.epochs - epochs[1]));
        else
            note($sformatf("bmc: STATUS reads %08x %0.1f us after the clk_ref restart, both links up in a new epoch",
                           words[0], ($realtime - restart_ns) / 1000.0));
    endtask

    function automatic longint counter(input logic [31:0] words[$], input int index);
        return {words[2 * index + 1], words[2 * index]};
    endfunction

    function automatic bit error_or_abort(int state);
        return state == LANE_ERROR || state == LANE_ABORTED;
    endfunction

    task automatic check_counters();
        logic [31:0] words[$];
        longint low[7], high[7];
        bit core_reset;

        // lane counters and distributor discards restart at a core reset
        core_reset = core_reset_case();

        // Links: frames accepted, payload bytes, bad CRC, NAKed, epochs, discarded. Frames
        // still unacknowledged when an epoch ended may or may not have been accepted, and
        // which late DATA frames the distributor discards rather than the lane flushes
        // depends on the lane's timing, so those counts are bounds.
        for (int n = 0; n < 2; n++) begin
            longint accepted, bytes, bad_crc, discarded;
            int epochs;
            bmc.read(16'h0100 + 16'h10 * n, 12, words);
            accepted = counter(words, 0);
            bytes = counter(words, 1);
            bad_crc = counter(words, 2);
            discarded = counter(words, 5);
            note($sformatf("bmc: link %0d counters: %0d accepted, %0d payload bytes, %0d bad CRC, %0d NAKed, %0d epochs, %0d discarded",
                           n, accepted, bytes, bad_crc, counter(words, 3), counter(words, 4), discarded));
            epochs = n == 0 ? link0.epochs : link1.epochs;
            low[0] = n == 0 ? link0.acked_total : link1.acked_total;
            high[0] = low[0] + (n == 0 ? link0.frames_unsure : link1.frames_unsure);
            low[1] = n == 0 ? link0.acked_bytes : link1.acked_bytes;
            high[1] = low[1] + (n == 0 ? link0.bytes_unsure : link1.bytes_unsure);
            low[2] = n == 0 ? link0.frames_corrupted : link1.frames_corrupted;
            low[5] = core_reset ? 0 : (n == 0 ? link0.discards_due : link1.discards_due);
            high[5] = n == 0 ? link0.discards_possible() : link1.discards_possible();
            if (accepted < low[0] || accepted > high[0])
                fail($sformatf("bmc: link %0d frames accepted %0d, the controller saw %0d acknowledged and %0d more unsure",
                               n, accepted, low[0], high[0] - low[0]));
            if (bytes < low[1] || bytes > high[1])
                fail($sformatf("bmc: link %0d payload bytes %0d, the controller saw %0d acknowledged and %0d more unsure",
                               n, bytes, low[1], high[1] - low[1]));

            // a lost link may cut a frame, which then may or may not count as bad
            if (epochs == 0 && bad_crc != low[2])
                fail($sformatf("bmc: link %0d bad CRC count %0d, %0d frames were corrupted", n, bad_crc, low[2]));
            if (discarded < low[5] || discarded > high[5])
                fail($sformatf("bmc: link %0d DATA frames discarded %0d, between %0d and %0d expected", n, discarded,
                               low[5], high[5]));
        end

        // ports: frames and bytes sent, received with a good FCS, PAUSE, ARP replies, down,
        // bad FCS, ARP requests dropped
        for (int p = 0; p < 4; p++) begin
            bmc.read(16'h0140 + 16'h10 * p, 16, words);
            case (p)
                0: phy0.check_counters(words);
                1: phy1.check_counters(words);
                2: phy2.check_counters(words);
                default: phy3.check_counters(words);
            endcase
        end

        // Lanes: tasks opened, rows seen, rows matched, row data bytes, datagrams closed,
        // tasks ended with ERROR or ABORTED, tasks aborted. An aborted task stops at a
        // point the lane's timing decides, so its rows and datagrams are bounded by the
        // model's whole task, and its datagrams from below by those that arrived.
        if (core_reset) begin
            note("bmc: lane counters restarted at the core reset, not checked");
            return;
        end
        for (int l = 0; l < 8; l++) begin
            longint value[7];
            bmc.read(16'h0200 + 16'h10 * l, 14, words);
            foreach (value[i]) begin
                value[i] = counter(words, i);
                low[i] = 0;
                high[i] = 0;
            end
            foreach (tasks[i])
                if (tasks[i].lane == l && tasks[i].expect_state != LANE_REFUSED) begin
                    int key, state;
                    key = key_of(tasks[i].port, tasks[i].tag, tasks[i].lane);
                    state = tasks[i].final_state;
                    if (state == -2 && !tasks[i].may_abort)
                        state = tasks[i].expect_state;
                    low[0]++;
                    high[0]++;
                    if (tasks[i].may_abort && state != LANE_DONE && state != LANE_ERROR) begin
                        high[1] += tasks[i].rows_seen;
                        high[2] += tasks[i].rows_matched;
                        low[4] += (received_count.exists(key) ? received_count[key] : 0)
                                  + (abort_seen_time.exists(key) ? 1 : 0);
                        high[4] += tasks[i].datagrams + 1;
                    end else begin
                        low[1] += tasks[i].rows_seen;
                        high[1] += tasks[i].rows_seen;
                        low[2] += tasks[i].rows_matched;
                        high[2] += tasks[i].rows_matched;
                        low[4] += tasks[i].datagrams;
                        high[4] += tasks[i].datagrams;
                    end
                    if (error_or_abort(state)) begin
                        low[5]++;
                        high[5]++;
                    end else if (state != LANE_DONE)
                        high[5]++;
                    if (state == LANE_ABORTED) begin
                        low[6]++;
                        high[6]++;
                    end else if (!error_or_abort(state) && state != LANE_DONE)
                        high[6]++;
                end
            foreach (value[i])
                if (i != 3 && (value[i] < low[i] || value[i] > high[i]))
                    fail($sformatf("bmc: lane %0d counter %04x reads %0d, between %0d and %0d expected", l,
                                   16'h0200 + 16'h10 * l + 2 * i, value[i], low[i], high[i]));
            note($sformatf("bmc: lane %0d counters: %0d tasks, %0d rows, %0d matched, %0d row bytes, %0d datagrams, %0d ended in error or abort, %0d aborted",
                           l, value[0], value[1], value[2], value[3], value[4], value[5], value[6]));
        end
        note("bmc: counters checked");
    endtask

    function automatic bit all_quiet();
        return link0.quiet() && link1.quiet() && datagrams_due() == 0;
    endfunction

    function automatic void final_report();
        int missing;
        link0.final_check();
        link1.final_check();
        phy0.report();
        phy1.report();
        phy2.report();
        phy3.report();

        // lane states against the model summary
        foreach (tasks[i]) begin
            task_info info;
            info = tasks[i];
            if (info.final_state == -2)
                note($sformatf("task %s (%04x): lane reopened after it, final state not reported", info.name, info.tag));
            else if (info.final_state == LANE_LOST || info.final_state == LANE_ABORTED) begin
                if (!info.may_abort)
                    fail($sformatf("task %s (%04x) on link %0d lane %0d ended %s code %0d, model says %s code %0d",
                                   info.name, info.tag, info.link, info.lane, state_name(info.final_state),
                                   info.final_code, state_name(info.expect_state), info.expect_code));
                else if (info.final_state == LANE_ABORTED && !info.abort_allowed(info.final_code))
                    fail($sformatf("task %s (%04x) on link %0d lane %0d ended ABORTED cause %0d, the fault gives %0d",
                                   info.name, info.tag, info.link, info.lane, info.final_code, info.abort_code));
                else if (info.final_state == LANE_ABORTED && info.final_code == 16)
                    check_link_abort(info);
            end else if (info.final_state != info.expect_state || info.final_code != info.expect_code)
                fail($sformatf("task %s (%04x) on link %0d lane %0d ended %s code %0d, model says %s code %0d",
                               info.name, info.tag, info.link, info.lane, state_name(info.final_state),
                               info.final_code, state_name(info.expect_state), info.expect_code));
            if (info.refusals > 0) begin
                note($sformatf("task %s (%04x): OPEN refused %0d times, accepted at %0.3f us", info.name, info.tag,
                               info.refusals, info.open_time / 1000.0));
                foreach (tasks[j]) begin
                    int key;
                    key = key_of(tasks[j].port, tasks[j].tag, tasks[j].lane);
                    if (j < i && tasks[j].link == info.link && tasks[j].lane == info.lane && end_datagram_time.exists(key))
                        note($sformatf("task %s (%04x) before it on the lane: END datagram received at %0.3f us",
                                       tasks[j].name, tasks[j].tag, end_datagram_time[key] / 1000.0));
                end
            end
            if (info.tag inside {refused_tags} && info.refusals == 0)
                fail($sformatf("task %s (%04x): OPEN was never refused, so the reopen window was not hit", info.name, info.tag));
        end

        // datagrams never seen; a port-down abort sends none and may cut the task anywhere
        foreach (tasks[i])
            if (port_aborted(tasks[i]))
                drop_expected(key_of(tasks[i].port, tasks[i].tag, tasks[i].lane));
        missing = 0;
        foreach (expected[key])
            if (expected[key].size() > 0) begin
                missing += expected[key].size();
                fail($sformatf("port %0d tag %04x lane %0d: %0d of %0d datagrams missing, next is expect line %0d (%s)",
                               key >> 24, key & 16'hFFFF, (key >> 16) & 8'hFF, expected[key].size(),
                               expected[key].size() + (received_count.exists(key) ? received_count[key] : 0),
                               expected[key][0].line, describe_header(expected[key][0].payload, 0)));
            end

        // with abort_required every task marked to abort must have been aborted by the fault
        if (abort_required)
            foreach (tasks[i])
                if (tasks[i].may_abort && (tasks[i].final_state != LANE_ABORTED || !tasks[i].abort_allowed(tasks[i].final_code)))
                    fail($sformatf("task %s (%04x) ended %s code %0d, ABORTED code %0d required", tasks[i].name, tasks[i].tag,
                                   state_name(tasks[i].final_state), tasks[i].final_code, tasks[i].abort_code));

        // aborts against the fault time
        if (abort_limit_ns > 0 && fault_ns >= 0)
            foreach (tasks[i])
                if (tasks[i].may_abort) begin
                    int key;
                    key = key_of(tasks[i].port, tasks[i].tag, tasks[i].lane);
                    if (abort_seen_time.exists(key))
                        note($sformatf("task %s (%04x): abort datagram %0.1f us after the fault", tasks[i].name, tasks[i].tag,
                                       (abort_seen_time[key] - fault_ns) / 1000.0));
                    if (tasks[i].final_state == LANE_ABORTED)
                        note($sformatf("task %s (%04x): reported ABORTED code %0d %0.1f us after the fault", tasks[i].name,
                                       tasks[i].tag, tasks[i].final_code, (tasks[i].final_time - fault_ns) / 1000.0));
                    // a link-loss abort is reported only in the new epoch, after retraining
                    if (tasks[i].final_state == LANE_ABORTED && tasks[i].final_code != 16
                        && tasks[i].final_time - fault_ns > abort_limit_ns)
                        fail($sformatf("task %s (%04x): reported ABORTED %0.1f us after the fault", tasks[i].name, tasks[i].tag,
                                       (tasks[i].final_time - fault_ns) / 1000.0));
                    if (abort_seen_time.exists(key) && abort_start(tasks[i].port) > fault_ns)
                        note($sformatf("task %s (%04x): abort datagram %0.1f us after the pause of port %0d ended",
                                       tasks[i].name, tasks[i].tag,
                                       (abort_seen_time[key] - abort_start(tasks[i].port)) / 1000.0, tasks[i].port));
                    if (abort_seen_time.exists(key) && abort_seen_time[key] - abort_start(tasks[i].port) > abort_limit_ns)
                        fail($sformatf("task %s (%04x): abort datagram %0.1f us after the fault%s", tasks[i].name, tasks[i].tag,
                                       (abort_seen_time[key] - fault_ns) / 1000.0,
                                       abort_start(tasks[i].port) > fault_ns ? $sformatf(", %0.1f us after the pause of port %0d",
                                           (abort_seen_time[key] - abort_start(tasks[i].port)) / 1000.0, tasks[i].port) : ""));
                end
        check_retrain_in_pause();
        link_events_report();
        check_port_cases();

        if (min_port_rate > 0) begin
            real rates[4];
            rates[0] = phy0.port_rate();
            rates[1] = phy1.port_rate();
            rates[2] = phy2.port_rate();
            rates[3] = phy3.port_rate();
            foreach (rates[p])
                if (rates[p] >= 0 && rates[p] < min_port_rate)
                    fail($sformatf("port %0d carried %0.1f MB/s of payload, below %0.1f MB/s", p, rates[p], min_port_rate));
        end
`ifdef TB_PROBES
        probe_report();
        check_full_lane();
        check_busy_abort();
        check_link_rate();
`endif
        note($sformatf("%0d frames checked, %0d datagrams expected", frames_checked, expected_total));
    endfunction

    initial begin
        real start, quiet_since;
        bit drained;
        read_knobs();
        if (case_dir == "")
            fail("no +case=DIR given");
        load_tasks({case_dir, "/tasks.txt"});
        load_expect({case_dir, "/expect.txt"});
        link0.load_frames({case_dir, "/link0.frames"});
        link1.load_frames({case_dir, "/link1.frames"});
        if (capture_path != "") begin
            capture_fd = $fopen(capture_path, "w");
            if (capture_fd == 0)
                fail($sformatf("cannot write %s", capture_path));
        end
        if (errors > 0) begin
            $display("TB FAIL: case could not be loaded");
            $fatal(1);
        end

        // run until both controllers are quiet and every datagram is in
        start = $realtime;
        quiet_since = -1;
        drained = 0;
        while (!all_quiet() && !drained && $realtime - start < timeout_ns
               && !(errors > 0 && $realtime - first_error_time > linger_ns)) begin
            #1000;

            // once both links are idle only a bounded drain remains
            if (!link0.quiet() || !link1.quiet())
                quiet_since = -1;
            else if (quiet_since < 0)
                quiet_since = $realtime;
            else
                drained = $realtime - quiet_since > drain_ns;
            if (release_ns >= 0 && !hold_release && $realtime >= release_ns && link0.up && link1.up
                && link0.epochs + link1.epochs >= release_epochs) begin
                hold_release = 1;
                note("held tasks released");
            end
        end
        if (!all_quiet() && drained) begin
            check_delivered();
            fail($sformatf("links idle for %0.1f us with %0d datagrams outstanding", drain_ns / 1000.0, datagrams_due()));
        end else if (!all_quiet() && errors > 0)
            note("stopped early after the first error");
        else if (!all_quiet())
            fail($sformatf("time-out after %0.1f us: %0d datagrams outstanding, link0 %s, link1 %s", timeout_ns / 1000.0,
                           datagrams_due(), link0.quiet() ? "quiet" : "busy", link1.quiet() ? "quiet" : "busy"));
        else
            note("all tasks finished, waiting for stray datagrams");
        #(settle_ns);
        check_port_actions();
        if (bmc_check && errors == 0)
            check_registers();
        check_port_registers();
        if (ref_stop_ns > 0 && errors == 0)
            check_relock();
        final_report();
        if (capture_fd != 0)
            $fclose(capture_fd);
        if (errors == 0) begin
            $display("TB PASS %0.1f us", $realtime / 1000.0);
            $finish;
        end else begin
            $display("TB FAIL %0d errors at %0.1f us", errors, $realtime / 1000.0);

            // a coverage run ends normally so that the failing case's coverage is written
            if ($test$plusargs("finish_on_fail"))
                $finish;
            else
                $fatal(1);
        end
    end

endmodule
