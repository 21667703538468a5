module text_fe_wrap #(
    parameter int SHARED = 0,
    parameter int STAGES = 1
) (
    input  logic            clk,
    input  logic            rst,

    // second lane on the same loader, without input
    input  logic            cfg1_we,
    input  logic [5:0]      cfg1_addr,
    input  logic [63:0]     cfg1_data,
    input  logic            open1,
    input  logic            abort1,

    input  logic            cfg_we,
    input  logic [5:0]      cfg_addr,
    input  logic [63:0]     cfg_data,
    input  logic            task_open,
    input  logic            task_abort,

    input  logic            lf_valid,
    output logic            lf_ready,
    input  logic [31:0]     lf_data,
    input  logic [2:0]      lf_bytes,
    input  logic            lf_eot,
    output logic            lf_flush,

    output logic            tf_valid,
    input  logic            tf_ready,
    output logic [31:0]     tf_data,
    output logic [3:0]      tf_keep,
    output logic [3:0][5:0] tf_field,
    output logic [3:0]      tf_sep,
    output logic [3:0]      tf_term,
    output logic [3:0][7:0] tf_pred,
    output logic            tf_eot,
    output logic            tf_error,
    output logic [7:0]      tf_error_code,
    output logic [1:0]      tf_error_lane
);

    localparam int LANES = SHARED ? 2 : 1;

    logic [LANES-1:0] lane_live;
    logic [LANES-1:0] lane_open;
    logic [LANES-1:0] lane_abort;
    logic [LANES-1:0] lane_tag;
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
    logic             tab_set;
    logic [8:0]       tab_addr_a;
    logic [8:0]       tab_addr_b;
    logic [7:0]       tab_we;
    logic [12:0]      tab_data_a;
    logic [12:0]      tab_data_b;
    logic [LANES-1:0] all_we;
    logic [LANES*6-1:0]  all_addr;
    logic [127:0]        all_head;
    logic [LANES-1:0]    all_link;

    if (SHARED) begin : g_two
        assign all_we    = {cfg1_we, cfg_we};
        assign all_addr  = {cfg1_addr, cfg_addr};
        assign all_head  = {cfg1_data, cfg_data};
        assign all_link  = 2'b10;
    end else begin : g_one
        assign all_we    = cfg_we;
        assign all_addr  = cfg_addr;
        assign all_head  = {64'd0, cfg_data};
        assign all_link  = 1'b0;
    end

    text_loader #(.LANES(LANES)) loader (
        .clk         (clk),
        .rst         (rst),
        .cfg_we      (all_we),
        .cfg_addr    (all_addr),
        .cfg_head    (all_head),
        .cfg_link    (all_link),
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
        .tab_set     (tab_set),
        .tab_addr_a  (tab_addr_a),
        .tab_addr_b  (tab_addr_b),
        .tab_we      (tab_we),
        .tab_data_a  (tab_data_a),
        .tab_data_b  (tab_data_b)
    );

    // the lane boundary of the card, with a copy of the bus for each lane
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

    load_t lane_load;
    load_t other_load;

    route_stages #(.WIDTH($bits(load_t)), .STAGES(STAGES)) forward (
        .clk (clk),
        .rst (rst),
        .d   ({ld_lane[0], ld_tag, ld_done, ld_global, ld_sep, ld_term, ld_quote, ld_quoting,
               ld_slot, ld_col, ld_kind, ld_scale, ld_maxint, ld_res_lt, ld_res_gt, ld_res_same,
               tab_set, tab_addr_a, tab_addr_b, tab_we, tab_data_a, tab_data_b}),
        .q   (lane_load)
    );

    route_stages #(.WIDTH(4), .STAGES(STAGES)) back (
        .clk (clk),
        .rst (rst),
        .d   ({lane_live[0], lane_open[0], lane_abort[0], lane_tag[0]}),
        .q   ({staged_live[0], staged_open[0], staged_abort[0], staged_tag[0]})
    );

    if (SHARED) begin : g_other_route
        route_stages #(.WIDTH($bits(load_t)), .STAGES(STAGES)) forward (
            .clk (clk),
            .rst (rst),
            .d   ({ld_lane[LANES-1], ld_tag, ld_done, ld_global, ld_sep, ld_term, ld_quote,
                   ld_quoting, ld_slot, ld_col, ld_kind, ld_scale, ld_maxint, ld_res_lt, ld_res_gt,
                   ld_res_same, tab_set, tab_addr_a, tab_addr_b, tab_we, tab_data_a, tab_data_b}),
            .q   (other_load)
        );

        route_stages #(.WIDTH(4), .STAGES(STAGES)) back (
            .clk (clk),
            .rst (rst),
            .d   ({lane_live[LANES-1], lane_open[LANES-1], lane_abort[LANES-1], lane_tag[LANES-1]}),
            .q   ({staged_live[LANES-1], staged_open[LANES-1], staged_abort[LANES-1],
                   staged_tag[LANES-1]})
        );
    end else begin : g_no_other
        assign other_load = '0;
    end

    if (SHARED) begin : g_other
        logic            lf_ready1;
        logic            lf_flush1;
        logic            tf_valid1;
        logic [31:0]     tf_data1;
        logic [3:0]      tf_keep1;
        logic [3:0][5:0] tf_field1;
        logic [3:0]      tf_sep1;
        logic [3:0]      tf_term1;
        logic [3:0][7:0] tf_pred1;
        logic            tf_eot1;
        logic            tf_error1;
        logic [7:0]      tf_error_code1;
        logic [1:0]      tf_error_lane1;

        text_fe other (
            .clk           (clk),
            .rst           (rst),
            .task_open     (open1),
            .task_abort    (abort1),
            .load_live     (lane_live[LANES-1]),
            .load_open     (lane_open[LANES-1]),
            .load_abort    (lane_abort[LANES-1]),
            .load_tag      (lane_tag[LANES-1]),
            .ld_sel        (other_load.sel),
            .ld_tag        (other_load.tag),
            .ld_done       (other_load.done),
            .ld_global     (other_load.globals),
            .ld_sep        (other_load.sep),
            .ld_term       (other_load.term),
            .ld_quote      (other_load.quote),
            .ld_quoting    (other_load.quoting),
            .ld_slot       (other_load.slot),
            .ld_col        (other_load.col),
            .ld_kind       (other_load.kind),
            .ld_scale      (other_load.scale),
            .ld_maxint     (other_load.maxint),
            .ld_res_lt     (other_load.res_lt),
            .ld_res_gt     (other_load.res_gt),
            .ld_res_same   (other_load.res_same),
            .ld_tab_set    (other_load.tab_set),
            .ld_tab_addr_a (other_load.tab_addr_a),
            .ld_tab_addr_b (other_load.tab_addr_b),
            .ld_tab_we     (other_load.tab_we),
            .ld_tab_data_a (other_load.tab_data_a),
            .ld_tab_data_b (other_load.tab_data_b),
            .lf_valid      (1'b0),
            .lf_ready      (lf_ready1),
            .lf_data       (32'd0),
            .lf_bytes      (3'd0),
            .lf_eot        (1'b0),
            .lf_flush      (lf_flush1),
            .tf_valid      (tf_valid1),
            .tf_ready      (1'b1),
            .tf_data       (tf_data1),
            .tf_keep       (tf_keep1),
            .tf_field      (tf_field1),
            .tf_sep        (tf_sep1),
            .tf_term       (tf_term1),
            .tf_pred       (tf_pred1),
            .tf_eot        (tf_eot1),
            .tf_error      (tf_error1),
            .tf_error_code (tf_error_code1),
            .tf_error_lane (tf_error_lane1)
        );
    end

    text_fe front_end (
        .clk           (clk),
        .rst           (rst),
        .task_open     (task_open),
        .task_abort    (task_abort),
        .load_live     (lane_live[0]),
        .load_open     (lane_open[0]),
        .load_abort    (lane_abort[0]),
        .load_tag      (lane_tag[0]),
        .ld_sel        (lane_load.sel),
        .ld_tag        (lane_load.tag),
        .ld_done       (lane_load.done),
        .ld_global     (lane_load.globals),
        .ld_sep        (lane_load.sep),
        .ld_term       (lane_load.term),
        .ld_quote      (lane_load.quote),
        .ld_quoting    (lane_load.quoting),
        .ld_slot       (lane_load.slot),
        .ld_col        (lane_load.col),
        .ld_kind       (lane_load.kind),
        .ld_scale      (lane_load.scale),
        .ld_maxint     (lane_load.maxint),
        .ld_res_lt     (lane_load.res_lt),
        .ld_res_gt     (lane_load.res_gt),
        .ld_res_same   (lane_load.res_same),
        .ld_tab_set    (lane_load.tab_set),
        .ld_tab_addr_a (lane_load.tab_addr_a),
        .ld_tab_addr_b (lane_load.tab_addr_b),
        .ld_tab_we     (lane_load.tab_we),
        .ld_tab_data_a (lane_load.tab_data_a),
        .ld_tab_data_b (lane_load.tab_data_b),
        .lf_valid      (lf_valid),
        .lf_ready      (lf_ready),
        .lf_data       (lf_data),
        .lf_bytes      (lf_bytes),
        .lf_eot        (lf_eot),
        .lf_flush      (lf_flush),
        .tf_valid      (tf_valid),
        .tf_ready      (tf_ready),
        .tf_data       (tf_data),
        .tf_keep       (tf_keep),
        .tf_field      (tf_field),
        .tf_sep        (tf_sep),
        .tf_term       (tf_term),
        .tf_pred       (tf_pred),
        .tf_eot        (tf_eot),
        .tf_error      (tf_error),
        .tf_error_code (tf_error_code),
        .tf_error_lane (tf_error_lane)
    );

endmodule
