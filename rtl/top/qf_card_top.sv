module qf_card_top (
    input  logic        clk_ref,

    input  logic        link0_clk_p,
    input  logic        link0_frame_p,
    input  logic [7:0]  link0_data_p,
    output logic        link0_ret_p,

    input  logic        link1_clk_p,
    input  logic        link1_frame_p,
    input  logic [7:0]  link1_data_p,
    output logic        link1_ret_p,

    output logic [3:0]  eth_txc,
    output logic [3:0]  eth_tx_ctl,
    output logic [15:0] eth_txd,
    input  logic [3:0]  eth_rxc,
    input  logic [3:0]  eth_rx_ctl,
    input  logic [15:0] eth_rxd,

    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_rst_n,

    output logic        flash_csn,
    output logic        flash_mosi,
    input  logic        flash_miso,

    input  logic        bmc_sck,
    input  logic        bmc_csn,
    input  logic        bmc_mosi,
    output logic        bmc_miso,
    output logic        bmc_alert_n
);

    localparam int LANES      = 8;
    localparam int PORTS      = 4;
    localparam int DESC_WIDTH = 242;

    // register stages along the routes between units, in each direction
    localparam int LINK_STAGES   = 1;
    localparam int LANE_STAGES   = 1;
    localparam int RESULT_STAGES = 1;

    // clocks and resets
    logic clk_core;
    logic clk_tx;
    logic clk_tx90;
    logic pll_lock;
    logic rst_ref;
    logic rst_core;
    logic rst_tx;
    logic soft_rst_core;
    logic soft_rst_tx;
    logic rst_mgmt;
    logic [7:0] reset_request;
    logic [1:0] link_hold;
    logic [3:0] port_reset;

    clk_gen clocks (
        .clk_ref      (clk_ref),
        .rst_core_req (soft_rst_core),
        .rst_tx_req   (soft_rst_tx),
        .clk_core     (clk_core),
        .clk_tx       (clk_tx),
        .clk_tx90     (clk_tx90),
        .pll_lock     (pll_lock),
        .rst_ref      (rst_ref),
        .rst_core     (rst_core),
        .rst_tx       (rst_tx)
    );

    // Each domain reset reaches its flip-flops through registered copies at two levels
    // (reset_fanout): a first copy for each lane, link receiver, the task manager, the table
    // loader, the ports, management and the RXC fault synchronizer, and a second copy for each
    // part of those. The lanes and the ports make their second level themselves.
    localparam int R_LINK0    = LANES;
    localparam int R_LINK1    = LANES + 1;
    localparam int R_TASKS    = LANES + 2;
    localparam int R_TABLES   = LANES + 3;
    localparam int R_MGMT     = LANES + 4;
    localparam int R_FAULT    = LANES + 5;
    localparam int R_PORTS    = LANES + 6;
    localparam int CORE_PARTS = LANES + 7;

    logic [CORE_PARTS-1:0] rst_core_1;
    logic [R_FAULT:R_LINK0] rst_core_2;
    logic [LANES:0]        rst_tx_1;

    reset_fanout #(.COPIES(CORE_PARTS)) core_resets (
        .clk     (clk_core),
        .rst_in  (rst_core),
        .rst_out (rst_core_1)
    );

    for (genvar k = R_LINK0; k <= R_FAULT; k++) begin : g_core_reset
        reset_fanout second (
            .clk     (clk_core),
            .rst_in  (rst_core_1[k]),
            .rst_out (rst_core_2[k])
        );
    end

    reset_fanout #(.COPIES(LANES + 1)) tx_resets (
        .clk     (clk_tx),
        .rst_in  (rst_tx),
        .rst_out (rst_tx_1)
    );

    // Resets from the RESET register: core, clk_tx, link N, port p. The SPI port and the
    // register take a core reset of their own, from power-on and PLL lock only, so the BMC
    // can read RESET and release it while the rest of clk_core is held.
    reset_sync mgmt_reset (.clk(clk_core), .rst_in(~pll_lock | rst_ref), .rst_out(rst_mgmt));

    assign soft_rst_core = reset_request[0];
    assign soft_rst_tx   = reset_request[1];
    assign port_reset    = reset_request[7:4];

    // a held link waits in the first step of its ECLK stop and divider reset sequence
    sync_bit #(.WIDTH(2)) link_hold_sync (
        .clk (clk_ref),
        .rst (rst_ref),
        .d   (reset_request[3:2]),
        .q   (link_hold)
    );

    // signals kept only as named nets or status without a register yet
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] link0_cflag;
    logic [8:0] link1_cflag;
    logic       link0_ready;
    logic       link1_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    // link 0 input cells; the edge clock is named for its constraint and never reaches fabric
    /* verilator lint_off UNUSEDSIGNAL */
    logic        link0_eclk;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        link0_sclk;
    logic        link0_sclk_rst;
    logic [35:0] link0_rx_q;
    logic [8:0]  link0_delay_move;
    logic [8:0]  link0_delay_dir;
    logic [8:0]  link0_delay_load_n;
    logic [1:0]  link0_ret_bits;
    logic        link0_relock;

    link_io link0_io (
        .clk_ref      (clk_ref),
        .rst_ref      (rst_ref),
        .clk_p        (link0_clk_p),
        .data_p       (link0_data_p),
        .frame_p      (link0_frame_p),
        .ret_p        (link0_ret_p),
        .eclk         (link0_eclk),
        .sclk         (link0_sclk),
        .sclk_rst     (link0_sclk_rst),
        .rx_data_q    (link0_rx_q),
        .delay_move   (link0_delay_move),
        .delay_dir    (link0_delay_dir),
        .delay_load_n (link0_delay_load_n),
        .delay_cflag  (link0_cflag),
        .ret_bits     (link0_ret_bits),
        .relock       (link0_relock),
        .hold         (link_hold[0]),
        .ready_ref    (link0_ready)
    );

    // link 1 input cells
    /* verilator lint_off UNUSEDSIGNAL */
    logic        link1_eclk;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        link1_sclk;
    logic        link1_sclk_rst;
    logic [35:0] link1_rx_q;
    logic [8:0]  link1_delay_move;
    logic [8:0]  link1_delay_dir;
    logic [8:0]  link1_delay_load_n;
    logic [1:0]  link1_ret_bits;
    logic        link1_relock;

    link_io link1_io (
        .clk_ref      (clk_ref),
        .rst_ref      (rst_ref),
        .clk_p        (link1_clk_p),
        .data_p       (link1_data_p),
        .frame_p      (link1_frame_p),
        .ret_p        (link1_ret_p),
        .eclk         (link1_eclk),
        .sclk         (link1_sclk),
        .sclk_rst     (link1_sclk_rst),
        .rx_data_q    (link1_rx_q),
        .delay_move   (link1_delay_move),
        .delay_dir    (link1_delay_dir),
        .delay_load_n (link1_delay_load_n),
        .delay_cflag  (link1_cflag),
        .ret_bits     (link1_ret_bits),
        .relock       (link1_relock),
        .hold         (link_hold[1]),
        .ready_ref    (link1_ready)
    );

    // clock monitors, clk_ref
    logic [1:0] link_toggle;
    logic [1:0] link_clock_bad;
    logic [1:0] link_was_ready;
    logic [1:0] link_restart;

    // a restart after the first is not judged by the monitor; the power-on one is
    always_ff @(posedge clk_ref or posedge rst_ref) begin
        if (rst_ref)
            link_was_ready <= '0;
        else
            link_was_ready <= link_was_ready | {link1_ready, link0_ready};
    end

    assign link_restart = link_was_ready & ~{link1_ready, link0_ready};

    link_monitor link_clock_monitor (
        .clk_ref   (clk_ref),
        .rst_ref   (rst_ref),
        .toggle    (link_toggle),
        .hold      (link_restart),
        .clock_bad (link_clock_bad)
    );

    // rxc divided by 32 for its monitor; each divider has its own reset
    logic [PORTS-1:0] rxc_toggle;
    logic [PORTS-1:0] rxc_clock_bad;
    logic [PORTS-1:0] rxc_fault;

    // Each RXC reaches only flip-flop and I/O register clocks, so it is buffered here and
    // nextpnr places its primary clock net after those of the clocks that feed block RAMs.
    logic [PORTS-1:0] rxc;

    for (genvar p = 0; p < PORTS; p++) begin : g_rxc_buffer
        DCCA buffer (.CLKI(eth_rxc[p]), .CE(1'b1), .CLKO(rxc[p]));
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_rxc_divider
        logic       rxc_rst;
        logic [4:0] count;

        reset_sync rxc_reset (.clk(rxc[p]), .rst_in(rst_ref), .rst_out(rxc_rst));

        always_ff @(posedge rxc[p] or posedge rxc_rst) begin
            if (rxc_rst)
                count <= '0;
            else
                count <= count + 1'b1;
        end

        assign rxc_toggle[p] = count[4];
    end

    link_monitor #(
        .CHANNELS  (PORTS),
        .WINDOW    (1024),
        .COUNT_MIN (317),
        .COUNT_MAX (323)
    ) rxc_monitor (
        .clk_ref   (clk_ref),
        .rst_ref   (rst_ref),
        .toggle    (rxc_toggle),
        .hold      ('0),
        .clock_bad (rxc_clock_bad)
    );

    sync_bit #(.WIDTH(PORTS)) rxc_fault_sync (
        .clk (clk_core),
        .rst (rst_core_2[R_FAULT]),
        .d   (rxc_clock_bad),
        .q   (rxc_fault)
    );

    // link receivers
    logic [1:0]   fr_valid;
    logic [1:0]   fr_ready;
    logic [127:0] fr_data;
    logic [7:0]   fr_bytes;
    logic [1:0]   fr_first;
    logic [1:0]   fr_last;
    logic [1:0]   rq_valid;
    logic [1:0]   rq_ready;
    logic [1:0]   rq_kind;
    logic [5:0]   rq_lane;
    logic [7:0]   rq_units;
    logic [31:0]  rq_tag;
    logic [5:0]   rq_state;
    logic [9:0]   rq_cause;
    logic [15:0]  rq_epoch;
    logic         epoch_bump;
    logic [1:0]   link_up;
    logic [1:0]   link_lost;
    logic [15:0]  link_epoch;
    logic [31:0]  link_ack;
    logic [63:0]  link_counters [2];
    logic [15:0]  link_bytes [2];

    link_rx link0_rx (
        .sclk            (link0_sclk),
        .sclk_rst        (link0_sclk_rst),
        .rst_por         (rst_ref),
        .rx_data_q       (link0_rx_q),
        .delay_move      (link0_delay_move),
        .delay_dir       (link0_delay_dir),
        .delay_load_n    (link0_delay_load_n),
        .ret_bits        (link0_ret_bits),
        .relock          (link0_relock),
        .sclk_div        (link_toggle[0]),
        .clock_bad       (link_clock_bad[0]),
        .clk_core        (clk_core),
        .rst_core        (rst_core_2[R_LINK0]),
        .fr_valid        (fr_valid[0]),
        .fr_ready        (fr_ready[0]),
        .fr_data         (fr_data[63:0]),
        .fr_bytes        (fr_bytes[3:0]),
        .fr_first        (fr_first[0]),
        .fr_last         (fr_last[0]),
        .rq_valid        (rq_valid[0]),
        .rq_ready        (rq_ready[0]),
        .rq_kind         (rq_kind[0]),
        .rq_lane         (rq_lane[2:0]),
        .rq_units        (rq_units[3:0]),
        .rq_tag          (rq_tag[15:0]),
        .rq_state        (rq_state[2:0]),
        .rq_cause        (rq_cause[4:0]),
        .rq_epoch        (rq_epoch[7:0]),
        .epoch_bump      (epoch_bump),
        .link_up         (link_up[0]),
        .link_epoch      (link_epoch[7:0]),
        .link_ack        (link_ack[15:0]),
        .link_lost       (link_lost[0]),
        .crc_errors      (link_counters[0][15:0]),
        .nak_frames      (link_counters[0][31:16]),
        .frames_accepted (link_counters[0][47:32]),
        .payload_bytes   (link_bytes[0]),
        .retrains        (link_counters[0][63:48])
    );

    link_rx link1_rx (
        .sclk            (link1_sclk),
        .sclk_rst        (link1_sclk_rst),
        .rst_por         (rst_ref),
        .rx_data_q       (link1_rx_q),
        .delay_move      (link1_delay_move),
        .delay_dir       (link1_delay_dir),
        .delay_load_n    (link1_delay_load_n),
        .ret_bits        (link1_ret_bits),
        .relock          (link1_relock),
        .sclk_div        (link_toggle[1]),
        .clock_bad       (link_clock_bad[1]),
        .clk_core        (clk_core),
        .rst_core        (rst_core_2[R_LINK1]),
        .fr_valid        (fr_valid[1]),
        .fr_ready        (fr_ready[1]),
        .fr_data         (fr_data[127:64]),
        .fr_bytes        (fr_bytes[7:4]),
        .fr_first        (fr_first[1]),
        .fr_last         (fr_last[1]),
        .rq_valid        (rq_valid[1]),
        .rq_ready        (rq_ready[1]),
        .rq_kind         (rq_kind[1]),
        .rq_lane         (rq_lane[5:3]),
        .rq_units        (rq_units[7:4]),
        .rq_tag          (rq_tag[31:16]),
        .rq_state        (rq_state[5:3]),
        .rq_cause        (rq_cause[9:5]),
        .rq_epoch        (rq_epoch[15:8]),
        .epoch_bump      (epoch_bump),
        .link_up         (link_up[1]),
        .link_epoch      (link_epoch[15:8]),
        .link_ack        (link_ack[31:16]),
        .link_lost       (link_lost[1]),
        .crc_errors      (link_counters[1][15:0]),
        .nak_frames      (link_counters[1][31:16]),
        .frames_accepted (link_counters[1][47:32]),
        .payload_bytes   (link_bytes[1]),
        .retrains        (link_counters[1][63:48])
    );

    // Frame ports of the links. The first register after each frame buffer belongs to the
    // task manager's input side and counts the free entries of its FIFO, so fr_ready never
    // leaves the link's region.
    localparam int FRAME_BITS = 70;

    logic [1:0]   frame_valid;
    logic [127:0] frame_data;
    logic [7:0]   frame_bytes;
    logic [1:0]   frame_first;
    logic [1:0]   frame_last;
    logic [1:0]   frame_credit;

    for (genvar k = 0; k < 2; k++) begin : g_frame_port
        localparam int RESET = (k == 0) ? R_LINK0 : R_LINK1;

        logic                  sent_valid;
        logic [FRAME_BITS-1:0] sent;
        logic                  credit;

        credit_send #(.WIDTH(FRAME_BITS), .CREDITS(16)) sender (
            .clk       (clk_core),
            .rst       (rst_core_2[RESET]),
            .in_valid  (fr_valid[k]),
            .in_ready  (fr_ready[k]),
            .in_data   ({fr_data[64*k +: 64], fr_bytes[4*k +: 4], fr_first[k], fr_last[k]}),
            .out_valid (sent_valid),
            .out_data  (sent),
            .credit    (credit)
        );

        route_stages #(.WIDTH(FRAME_BITS + 1), .STAGES(LINK_STAGES)) forward (
            .clk (clk_core),
            .rst (rst_core_2[RESET]),
            .d   ({sent_valid, sent}),
            .q   ({frame_valid[k], frame_data[64*k +: 64], frame_bytes[4*k +: 4], frame_first[k],
                   frame_last[k]})
        );

        route_stages #(.WIDTH(1), .STAGES(LINK_STAGES)) back (
            .clk (clk_core),
            .rst (rst_core_2[RESET]),
            .d   (frame_credit[k]),
            .q   (credit)
        );
    end

    // task manager and distributor
    logic [PORTS-1:0]        port_down;
    logic [PORTS-1:0]        port_lost;
    logic [PORTS-1:0]        task_port_down;
    logic [LANES-1:0]        cfg_we;
    logic [LANES*6-1:0]      cfg_addr;
    logic [127:0]            cfg_head;
    logic [LANES-1:0]        cfg_link;
    logic [LANES-1:0]        task_open;
    logic [LANES-1:0]        ln_valid;
    logic [LANES-1:0]        ln_cfg;
    logic [LANES-1:0]        ln_eot;
    logic [LANES*64-1:0]     ln_data;
    logic [LANES*4-1:0]      ln_bytes;
    logic [LANES*6-1:0]      ln_addr;
    logic [LANES-1:0]        ln_link;
    logic [LANES*4-1:0]      ln_units;
    logic [LANES-1:0]        ln_frame_last;
    logic [LANES*8-1:0]      ln_epoch;
    logic [LANES-1:0]        ln_open;
    logic [LANES*16-1:0]     ln_tag;
    logic [LANES-1:0]        ln_abort;
    logic [LANES*8-1:0]      ln_code;
    logic [LANES-1:0]        lane_ended;
    logic [LANES-1:0]        lane_release;
    logic [LANES*3-1:0]      lane_status;
    logic [LANES*8-1:0]      lane_code;
    logic [LANES-1:0]        lane_eot_done;
    logic [LANES-1:0]        cr_valid;
    logic [LANES-1:0]        cr_link;
    logic [LANES*4-1:0]      cr_units;
    logic [LANES*8-1:0]      cr_epoch;
    logic [LANES-1:0]        staged_ended;
    logic [LANES-1:0]        staged_release;
    logic [LANES*3-1:0]      staged_status;
    logic [LANES*8-1:0]      staged_code;
    logic [LANES-1:0]        staged_eot_done;
    logic [LANES-1:0]        staged_cr_valid;
    logic [LANES-1:0]        staged_cr_link;
    logic [LANES*4-1:0]      staged_cr_units;
    logic [LANES*8-1:0]      staged_cr_epoch;
    logic [1:0]              frame_discard;
    logic [LANES-1:0]        lane_owned;
    logic [LANES-1:0]        lane_owner_link;
    logic [LANES-1:0]        lane_task_ended;
    logic [LANES*2-1:0]      lane_port;
    logic [LANES*16-1:0]     lane_owner_tag;
    logic [LANES-1:0]        task_error;

    task_mgr tasks (
        .clk           (clk_core),
        .rst           (rst_core_2[R_TASKS]),
        .fr_valid      (frame_valid),
        .fr_data       (frame_data),
        .fr_bytes      (frame_bytes),
        .fr_first      (frame_first),
        .fr_last       (frame_last),
        .fr_credit     (frame_credit),
        .link_lost     (link_lost),
        .link_epoch    (link_epoch),
        .epoch_bump    (epoch_bump),
        .rq_valid      (rq_valid),
        .rq_ready      (rq_ready),
        .rq_kind       (rq_kind),
        .rq_lane       (rq_lane),
        .rq_units      (rq_units),
        .rq_tag        (rq_tag),
        .rq_state      (rq_state),
        .rq_cause      (rq_cause),
        .rq_epoch      (rq_epoch),
        .port_down     (task_port_down),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_head      (cfg_head),
        .cfg_link      (cfg_link),
        .task_open     (task_open),
        .ln_valid      (ln_valid),
        .ln_cfg        (ln_cfg),
        .ln_eot        (ln_eot),
        .ln_data       (ln_data),
        .ln_bytes      (ln_bytes),
        .ln_addr       (ln_addr),
        .ln_link       (ln_link),
        .ln_units      (ln_units),
        .ln_frame_last (ln_frame_last),
        .ln_epoch      (ln_epoch),
        .ln_open       (ln_open),
        .ln_tag        (ln_tag),
        .ln_abort      (ln_abort),
        .ln_code       (ln_code),
        .lane_ended    (staged_ended),
        .lane_release  (staged_release),
        .lane_status   (staged_status),
        .lane_code     (staged_code),
        .lane_eot_done (staged_eot_done),
        .cr_valid      (staged_cr_valid),
        .cr_link       (staged_cr_link),
        .cr_units      (staged_cr_units),
        .cr_epoch      (staged_cr_epoch),
        .frame_discard (frame_discard),
        .lane_owned      (lane_owned),
        .lane_owner_link (lane_owner_link),
        .lane_task_ended (lane_task_ended),
        .lane_port       (lane_port),
        .lane_owner_tag  (lane_owner_tag),
        .task_error      (task_error)
    );

    // filter lanes
    logic [LANES-1:0]            rd_desc_valid;
    logic [LANES*DESC_WIDTH-1:0] rd_desc;
    logic [LANES-1:0]            rd_desc_pop;
    logic [LANES-1:0]            lane_confirmed;
    logic [LANES-1:0]            tx_confirmed;
    logic [LANES*32-1:0]         rd_data;
    logic [LANES-1:0]            rd_data_pop;
    logic [15:0]                 lane_counters [LANES][5];

    // text table loader shared by the lanes
    logic [LANES-1:0] text_live;
    logic [LANES-1:0] text_open;
    logic [LANES-1:0] text_abort;
    logic [LANES-1:0] text_tag;
    logic [LANES-1:0] staged_live;
    logic [LANES-1:0] staged_open;
    logic [LANES-1:0] staged_abort;
    logic [LANES-1:0] staged_tag;
    logic [LANES-1:0] ld_lane;
    logic             ld_tag;
    logic             ld_done;
    logic             ld_global;
    logic [7:0]       ld_sep;
    logic [7:0]       ld_term;
    logic [7:0]       ld_quote;
    logic             ld_quoting;
    logic [7:0]       ld_slot;
    logic [5:0]       ld_col;
    logic [1:0]       ld_kind;
    logic [3:0]       ld_scale;
    logic [3:0]       ld_maxint;
    logic             ld_res_lt;
    logic             ld_res_gt;
    logic             ld_res_same;
    logic             ld_tab_set;
    logic [8:0]       ld_tab_addr_a;
    logic [8:0]       ld_tab_addr_b;
    logic [7:0]       ld_tab_we;
    logic [12:0]      ld_tab_data_a;
    logic [12:0]      ld_tab_data_b;

    text_loader #(.LANES(LANES)) text_tables (
        .clk         (clk_core),
        .rst         (rst_core_2[R_TABLES]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_head    (cfg_head),
        .cfg_link    (cfg_link),
        .lane_live   (staged_live),
        .lane_open   (staged_open),
        .lane_abort  (staged_abort),
        .lane_tag    (staged_tag),
        .ld_lane     (ld_lane),
        .ld_tag      (ld_tag),
        .ld_done     (ld_done),
        .ld_global   (ld_global),
        .ld_sep      (ld_sep),
        .ld_term     (ld_term),
        .ld_quote    (ld_quote),
        .ld_quoting  (ld_quoting),
        .ld_slot     (ld_slot),
        .ld_col      (ld_col),
        .ld_kind     (ld_kind),
        .ld_scale    (ld_scale),
        .ld_maxint   (ld_maxint),
        .ld_res_lt   (ld_res_lt),
        .ld_res_gt   (ld_res_gt),
        .ld_res_same (ld_res_same),
        .tab_set     (ld_tab_set),
        .tab_addr_a  (ld_tab_addr_a),
        .tab_addr_b  (ld_tab_addr_b),
        .tab_we      (ld_tab_we),
        .tab_data_a  (ld_tab_data_a),
        .tab_data_b  (ld_tab_data_b)
    );

    // a copy of the loader bus for each lane
    typedef struct packed {
        logic        sel;
        logic        tag;
        logic        done;
        logic        globals;
        logic [7:0]  sep;
        logic [7:0]  term;
        logic [7:0]  quote;
        logic        quoting;
        logic [7:0]  slot;
        logic [5:0]  col;
        logic [1:0]  kind;
        logic [3:0]  scale;
        logic [3:0]  maxint;
        logic        res_lt;
        logic        res_gt;
        logic        res_same;
        logic        tab_set;
        logic [8:0]  tab_addr_a;
        logic [8:0]  tab_addr_b;
        logic [7:0]  tab_we;
        logic [12:0] tab_data_a;
        logic [12:0] tab_data_b;
    } load_t;

    load_t lane_load [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_load_route
        route_stages #(.WIDTH($bits(load_t)), .STAGES(LANE_STAGES)) forward (
            .clk (clk_core),
            .rst (rst_core_1[l]),
            .d   ({ld_lane[l], ld_tag, ld_done, ld_global, ld_sep, ld_term, ld_quote, ld_quoting,
                   ld_slot, ld_col, ld_kind, ld_scale, ld_maxint, ld_res_lt, ld_res_gt, ld_res_same,
                   ld_tab_set, ld_tab_addr_a, ld_tab_addr_b, ld_tab_we, ld_tab_data_a, ld_tab_data_b}),
            .q   (lane_load[l])
        );

        // open, abort, live flag and tag share one instance, so the loader sees them in
        // the lane's order
        route_stages #(.WIDTH(4), .STAGES(LANE_STAGES)) back (
            .clk (clk_core),
            .rst (rst_core_1[l]),
            .d   ({text_live[l], text_open[l], text_abort[l], text_tag[l]}),
            .q   ({staged_live[l], staged_open[l], staged_abort[l], staged_tag[l]})
        );
    end

    // lane beats and lane reports, each through its own stages
    localparam int BEAT_BITS   = 117;
    localparam int REPORT_BITS = 28;

    logic [LANES-1:0]    in_valid;
    logic [LANES-1:0]    in_cfg;
    logic [LANES-1:0]    in_eot;
    logic [LANES*64-1:0] in_data;
    logic [LANES*4-1:0]  in_bytes;
    logic [LANES*6-1:0]  in_addr;
    logic [LANES-1:0]    in_link;
    logic [LANES*4-1:0]  in_units;
    logic [LANES-1:0]    in_frame_last;
    logic [LANES*8-1:0]  in_epoch;
    logic [LANES-1:0]    in_open;
    logic [LANES*16-1:0] in_tag;
    logic [LANES-1:0]    in_abort;
    logic [LANES*8-1:0]  in_code;

    for (genvar l = 0; l < LANES; l++) begin : g_lane_route
        route_stages #(.WIDTH(BEAT_BITS), .STAGES(LANE_STAGES)) forward (
            .clk (clk_core),
            .rst (rst_core_1[l]),
            .d   ({ln_valid[l], ln_cfg[l], ln_eot[l], ln_data[64*l +: 64], ln_bytes[4*l +: 4],
                   ln_addr[6*l +: 6], ln_link[l], ln_units[4*l +: 4], ln_frame_last[l],
                   ln_epoch[8*l +: 8], ln_open[l], ln_tag[16*l +: 16], ln_abort[l], ln_code[8*l +: 8]}),
            .q   ({in_valid[l], in_cfg[l], in_eot[l], in_data[64*l +: 64], in_bytes[4*l +: 4],
                   in_addr[6*l +: 6], in_link[l], in_units[4*l +: 4], in_frame_last[l],
                   in_epoch[8*l +: 8], in_open[l], in_tag[16*l +: 16], in_abort[l], in_code[8*l +: 8]})
        );

        route_stages #(.WIDTH(REPORT_BITS), .STAGES(LANE_STAGES)) back (
            .clk (clk_core),
            .rst (rst_core_1[l]),
            .d   ({lane_ended[l], lane_release[l], lane_status[3*l +: 3], lane_code[8*l +: 8],
                   lane_eot_done[l], cr_valid[l], cr_link[l], cr_units[4*l +: 4], cr_epoch[8*l +: 8]}),
            .q   ({staged_ended[l], staged_release[l], staged_status[3*l +: 3], staged_code[8*l +: 8],
                   staged_eot_done[l], staged_cr_valid[l], staged_cr_link[l], staged_cr_units[4*l +: 4],
                   staged_cr_epoch[8*l +: 8]})
        );
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        qf_lane #(.LANE(l), .DESC_WIDTH(DESC_WIDTH)) lane (
            .clk_core      (clk_core),
            .rst_core      (rst_core_1[l]),
            .clk_tx        (clk_tx),
            .rst_tx        (rst_tx_1[l]),
            .text_live     (text_live[l]),
            .text_open     (text_open[l]),
            .text_abort    (text_abort[l]),
            .text_tag      (text_tag[l]),
            .ld_sel        (lane_load[l].sel),
            .ld_tag        (lane_load[l].tag),
            .ld_done       (lane_load[l].done),
            .ld_global     (lane_load[l].globals),
            .ld_sep        (lane_load[l].sep),
            .ld_term       (lane_load[l].term),
            .ld_quote      (lane_load[l].quote),
            .ld_quoting    (lane_load[l].quoting),
            .ld_slot       (lane_load[l].slot),
            .ld_col        (lane_load[l].col),
            .ld_kind       (lane_load[l].kind),
            .ld_scale      (lane_load[l].scale),
            .ld_maxint     (lane_load[l].maxint),
            .ld_res_lt     (lane_load[l].res_lt),
            .ld_res_gt     (lane_load[l].res_gt),
            .ld_res_same   (lane_load[l].res_same),
            .ld_tab_set    (lane_load[l].tab_set),
            .ld_tab_addr_a (lane_load[l].tab_addr_a),
            .ld_tab_addr_b (lane_load[l].tab_addr_b),
            .ld_tab_we     (lane_load[l].tab_we),
            .ld_tab_data_a (lane_load[l].tab_data_a),
            .ld_tab_data_b (lane_load[l].tab_data_b),
            .in_valid      (in_valid[l]),
            .in_cfg        (in_cfg[l]),
            .in_eot        (in_eot[l]),
            .in_data       (in_data[64*l +: 64]),
            .in_bytes      (in_bytes[4*l +: 4]),
            .in_addr       (in_addr[6*l +: 6]),
            .in_link       (in_link[l]),
            .in_units      (in_units[4*l +: 4]),
            .in_frame_last (in_frame_last[l]),
            .in_epoch      (in_epoch[8*l +: 8]),
            .in_open       (in_open[l]),
            .in_tag        (in_tag[16*l +: 16]),
            .in_abort      (in_abort[l]),
            .in_code       (in_code[8*l +: 8]),
            .lane_ended    (lane_ended[l]),
            .lane_release  (lane_release[l]),
            .lane_status   (lane_status[3*l +: 3]),
            .lane_code     (lane_code[8*l +: 8]),
            .cr_valid      (cr_valid[l]),
            .cr_link       (cr_link[l]),
            .cr_units      (cr_units[4*l +: 4]),
            .cr_epoch      (cr_epoch[8*l +: 8]),
            .eot_done      (lane_eot_done[l]),
            .cnt_rows      (lane_counters[l][0]),
            .cnt_matched   (lane_counters[l][1]),
            .cnt_bytes     (lane_counters[l][2]),
            .cnt_datagrams (lane_counters[l][3]),
            .cnt_errors    (lane_counters[l][4]),
            .rd_desc_valid (rd_desc_valid[l]),
            .rd_desc       (rd_desc[DESC_WIDTH*l +: DESC_WIDTH]),
            .rd_desc_pop   (rd_desc_pop[l]),
            .rd_data       (rd_data[32*l +: 32]),
            .rd_data_pop   (rd_data_pop[l]),
            .tx_confirmed  (tx_confirmed[l])
        );
    end

    // Result ports. Each lane's result FIFO is read by a sender of its own, which hands
    // whole datagrams, descriptor words first, to the stager's queue of the lane under
    // credits of that queue.
    localparam int WORD_BITS   = 37;
    localparam int RETURN_BITS = 7;

    logic [LANES-1:0]    rs_valid;
    logic [LANES*32-1:0] rs_word;
    logic [LANES-1:0]    rs_last;
    logic [LANES*2-1:0]  rs_port;
    logic [LANES-1:0]    rs_cancel;
    logic [LANES*5-1:0]  rs_freed;
    logic [LANES-1:0]    rs_taken;
    logic [LANES-1:0]    rs_cleared;

    for (genvar l = 0; l < LANES; l++) begin : g_result_port
        logic        sent_valid;
        logic [31:0] sent_word;
        logic        sent_last;
        logic [1:0]  sent_port;
        logic        sent_cancel;
        logic [4:0]  freed;
        logic        taken;
        logic        cleared;

        result_send #(.LANE(l), .DESC_WIDTH(DESC_WIDTH), .CREDITS(16)) sender (
            .clk_tx        (clk_tx),
            .rst_tx        (rst_tx_1[l]),
            .rd_desc_valid (rd_desc_valid[l]),
            .rd_desc       (rd_desc[DESC_WIDTH*l +: DESC_WIDTH]),
            .rd_desc_pop   (rd_desc_pop[l]),
            .rd_data       (rd_data[32*l +: 32]),
            .rd_data_pop   (rd_data_pop[l]),
            .out_valid     (sent_valid),
            .out_word      (sent_word),
            .out_last      (sent_last),
            .out_port      (sent_port),
            .out_cancel    (sent_cancel),
            .freed         (freed),
            .taken         (taken),
            .cleared       (cleared)
        );

        route_stages #(.WIDTH(WORD_BITS), .STAGES(RESULT_STAGES)) forward (
            .clk (clk_tx),
            .rst (rst_tx_1[l]),
            .d   ({sent_valid, sent_word, sent_last, sent_port, sent_cancel}),
            .q   ({rs_valid[l], rs_word[32*l +: 32], rs_last[l], rs_port[2*l +: 2], rs_cancel[l]})
        );

        route_stages #(.WIDTH(RETURN_BITS), .STAGES(RESULT_STAGES)) back (
            .clk (clk_tx),
            .rst (rst_tx_1[l]),
            .d   ({rs_freed[5*l +: 5], rs_taken[l], rs_cleared[l]}),
            .q   ({freed, taken, cleared})
        );

        route_stages #(.WIDTH(1), .STAGES(RESULT_STAGES)) confirm (
            .clk (clk_tx),
            .rst (rst_tx_1[l]),
            .d   (lane_confirmed[l]),
            .q   (tx_confirmed[l])
        );
    end

    // ethernet ports
    logic [PORTS*48-1:0] station_mac;
    logic [31:0]         card_ip;
    logic [PORTS-1:0]    port_enable;
    logic [PORTS*4-1:0]  inband_status;
    logic [PORTS*16-1:0] frames_sent;
    logic [PORTS*16-1:0] bytes_sent;
    logic [PORTS*16-1:0] frames_received;
    logic [PORTS*16-1:0] pause_received;
    logic [PORTS*16-1:0] arp_answered;
    logic [PORTS*16-1:0] fcs_errors;
    logic [PORTS*16-1:0] arp_dropped;
    logic [PORTS*16-1:0] down_transitions;
    logic                port_counts_reset;

    udp_mac_top #(.LANES(LANES), .PORTS(PORTS)) ports (
        .clk_tx        (clk_tx),
        .clk_tx90      (clk_tx90),
        .rst_tx        (rst_tx_1[LANES]),
        .clk_core      (clk_core),
        .rst_core      (rst_core_1[R_PORTS]),
        .port_reset    (port_reset),
        .rs_valid      (rs_valid),
        .rs_word       (rs_word),
        .rs_last       (rs_last),
        .rs_port       (rs_port),
        .rs_cancel     (rs_cancel),
        .rs_freed      (rs_freed),
        .rs_taken      (rs_taken),
        .rs_cleared    (rs_cleared),
        .lane_confirmed (lane_confirmed),
        .station_mac   (station_mac),
        .card_ip       (card_ip),
        .port_enable   (port_enable),
        .rxc_fault     (rxc_fault),
        .port_down     (port_down),
        .port_lost     (port_lost),
        .inband_status (inband_status),
        .frames_sent   (frames_sent),
        .bytes_sent    (bytes_sent),
        .frames_received (frames_received),
        .fcs_errors      (fcs_errors),
        .pause_received  (pause_received),
        .arp_answered    (arp_answered),
        .arp_dropped     (arp_dropped),
        .down_transitions (down_transitions),
        .counts_reset     (port_counts_reset),
        .eth_txc       (eth_txc),
        .eth_tx_ctl    (eth_tx_ctl),
        .eth_txd       (eth_txd),
        .eth_rxc       (rxc),
        .eth_rx_ctl    (eth_rx_ctl),
        .eth_rxd       (eth_rxd)
    );

    // management
    logic [23:0]   port_status;
    logic          mdio_o;
    logic          mdio_oe;

    for (genvar p = 0; p < PORTS; p++) begin : g_port_status
        assign port_status[6*p +: 6] = {~port_down[p], ~rxc_fault[p], inband_status[4*p +: 4]};
    end

    // counter taps, kind k in slice k
    // Each block hands the management block only the counter it asks for, so 16 wires
    // per block cross the device instead of all its counters.
    logic [1:0]          link_select;
    logic [LANES-1:0]    lane_select;
    logic [PORTS-1:0]    port_select;
    logic [7:0]          kind_select;
    logic [31:0]         link_taps;
    logic [LANES*16-1:0] lane_taps;
    logic [PORTS*16-1:0] port_taps;

    for (genvar n = 0; n < 2; n++) begin : g_link_tap
        counter_tap #(.WIDTH(16)) tap (
            .clk      (clk_core),
            .select   (link_select[n]),
            .kind     (kind_select),
            .counters ({48'd0, link_counters[n][63:48], link_counters[n][31:16], link_counters[n][15:0],
                        link_bytes[n], link_counters[n][47:32]}),
            .selected (link_taps[16*n +: 16])
        );
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane_tap
        counter_tap #(.WIDTH(16)) tap (
            .clk      (clk_core),
            .select   (lane_select[l]),
            .kind     (kind_select),
            .counters ({32'd0, lane_counters[l][4], lane_counters[l][3], lane_counters[l][2],
                        lane_counters[l][1], lane_counters[l][0], 16'd0}),
            .selected (lane_taps[16*l +: 16])
        );
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_port_tap
        counter_tap #(.WIDTH(16)) tap (
            .clk      (clk_core),
            .select   (port_select[p]),
            .kind     (kind_select),
            .counters ({arp_dropped[16*p +: 16], fcs_errors[16*p +: 16], down_transitions[16*p +: 16],
                        arp_answered[16*p +: 16], pause_received[16*p +: 16], frames_received[16*p +: 16],
                        bytes_sent[16*p +: 16], frames_sent[16*p +: 16]}),
            .selected (port_taps[16*p +: 16])
        );
    end

    mgmt management (
        .clk_core        (clk_core),
        .rst_core        (rst_mgmt),
        .rst_logic       (rst_core_2[R_MGMT]),
        .clk_ref         (clk_ref),
        .rst_ref         (rst_ref),
        .bmc_sck         (bmc_sck),
        .bmc_csn         (bmc_csn),
        .bmc_mosi        (bmc_mosi),
        .bmc_miso        (bmc_miso),
        .bmc_alert_n     (bmc_alert_n),
        .mdc             (mdc),
        .mdio_o          (mdio_o),
        .mdio_oe         (mdio_oe),
        .mdio_i          (mdio),
        .phy_rst_n       (phy_rst_n),
        .flash_csn       (flash_csn),
        .flash_mosi      (flash_mosi),
        .flash_miso      (flash_miso),
        .reset_request   (reset_request),
        .card_ip         (card_ip),
        .port_enable     (port_enable),
        .station_mac     (station_mac),
        .link_up         (link_up),
        .link_lost       (link_lost),
        .link_epoch      (link_epoch),
        .link_ack        (link_ack),
        .port_lost       (port_lost),
        .port_status     (port_status),
        .lane_owned      (lane_owned),
        .lane_owner_link (lane_owner_link),
        .lane_task_ended (lane_task_ended),
        .lane_port       (lane_port),
        .lane_owner_tag  (lane_owner_tag),
        .task_error      (task_error),
        .task_open       (task_open),
        .lane_release    (lane_release),
        .lane_status     (lane_status),
        .frame_discard   (frame_discard),
        .link_select     (link_select),
        .lane_select     (lane_select),
        .port_select     (port_select),
        .kind_select     (kind_select),
        .link_taps       (link_taps),
        .lane_taps       (lane_taps),
        .port_taps       (port_taps),
        .port_restart    (port_counts_reset)
    );

    assign mdio = mdio_oe ? mdio_o : 1'bz;

    // a disabled port counts as down for its tasks
    assign task_port_down = port_down | ~port_enable;

endmodule
