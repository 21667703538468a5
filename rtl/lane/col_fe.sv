module col_fe (
    input  logic            clk,
    input  logic            rst,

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

    // task control
    logic init;
    logic task_live;
    logic parse_stop;
    logic error_stop;
    logic task_done;
    logic cfg_take;

    assign init     = task_open || task_abort;
    assign cfg_take = cfg_we && !task_live;

    logic [63:0] proj_mask;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            proj_mask <= '0;
        else if (cfg_take && cfg_addr == 6'd7)
            proj_mask <= cfg_data;
    end

    // input words
    logic        w_valid;
    logic        w_ready;
    logic [31:0] w_data;
    logic        w_end;
    logic        w_part;
    logic        eot_taken;

    col_align align (
        .clk       (clk),
        .rst       (rst),
        .init      (init),
        .run       (task_live && !parse_stop),
        .lf_valid  (lf_valid),
        .lf_ready  (lf_ready),
        .lf_data   (lf_data),
        .lf_bytes  (lf_bytes),
        .lf_eot    (lf_eot),
        .w_valid   (w_valid),
        .w_ready   (w_ready),
        .w_data    (w_data),
        .w_end     (w_end),
        .w_part    (w_part),
        .eot_taken (eot_taken)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            task_live  <= 1'b0;
            parse_stop <= 1'b0;
            lf_flush   <= 1'b0;
        end else begin
            lf_flush <= 1'b0;
            if (init) begin
                task_live  <= task_open && !task_abort;
                parse_stop <= 1'b0;
            end else begin
                if (task_done)
                    task_live <= 1'b0;
                if (error_stop && task_live && !parse_stop) begin
                    // input after the error is discarded by the lane fifo up to its eot
                    parse_stop <= 1'b1;
                    lf_flush   <= !eot_taken && !(lf_valid && lf_ready && lf_eot);
                end
            end
        end
    end

    // parser and writer
    logic        ring_we;
    logic [10:0] ring_waddr;
    logic [31:0] ring_wdata;
    logic [1:0]  ring_busy;
    logic [1:0]  result_busy;
    logic        bank_take;
    logic        wt_bank;
    logic        wt_own;
    logic        wt_we;
    logic [4:0]  wt_waddr;
    logic [10:0] wt_even_data;
    logic [10:0] wt_odd_data;
    logic        wt_rodd;
    logic [4:0]  wt_raddr;
    logic [10:0] wt_rdata;
    logic [3:0]  res_we;
    logic [8:0]  res_waddr;
    logic [35:0] res_wdata;
    logic        rec_valid;
    logic        rec_term;
    logic [7:0]  rec_code;
    logic        rec_bank;
    logic [9:0]  rec_rows;
    logic [10:0] rec_words;
    logic        job_valid;
    logic        job_bank;
    logic [9:0]  job_rows;
    logic [6:0]  ncols;
    logic [6:0]  proj_count;
    logic [5:0]  proj_first;
    logic [1:0]  proj_first_cls;
    logic [5:0]  list_raddr;
    logic [7:0]  list_rdata;
    logic [7:0]  slot_on;

    col_parse parse (
        .clk             (clk),
        .rst             (rst),
        .init            (init),
        .cfg_take        (cfg_take),
        .cfg_addr        (cfg_addr),
        .cfg_data        (cfg_data),
        .proj_mask       (proj_mask),
        .w_valid         (w_valid),
        .w_ready         (w_ready),
        .w_data          (w_data),
        .w_end           (w_end),
        .w_part          (w_part),
        .ring_we         (ring_we),
        .ring_addr       (ring_waddr),
        .ring_data       (ring_wdata),
        .ring_free       (~ring_busy),
        .result_free     (~result_busy),
        .bank_take       (bank_take),
        .table_bank      (wt_bank),
        .table_own       (wt_own),
        .table_we        (wt_we),
        .table_waddr     (wt_waddr),
        .table_even_data (wt_even_data),
        .table_odd_data  (wt_odd_data),
        .table_rodd      (wt_rodd),
        .table_raddr     (wt_raddr),
        .table_rdata     (wt_rdata),
        .res_we          (res_we),
        .res_addr        (res_waddr),
        .res_data        (res_wdata),
        .rec_valid       (rec_valid),
        .rec_term        (rec_term),
        .rec_code        (rec_code),
        .rec_bank        (rec_bank),
        .rec_rows        (rec_rows),
        .rec_words       (rec_words),
        .job_valid       (job_valid),
        .job_bank        (job_bank),
        .job_rows        (job_rows),
        .ncols           (ncols),
        .proj_count      (proj_count),
        .proj_first      (proj_first),
        .proj_first_cls  (proj_first_cls),
        .list_raddr      (list_raddr),
        .list_rdata      (list_rdata),
        .slot_on         (slot_on),
        .error_stop      (error_stop)
    );

    // row group buffer, two banks of 4 KiB
    logic        ring_re;
    logic [10:0] ring_raddr;
    logic [31:0] ring_rdata;

    col_ram #(.LANES(1), .LANE_BITS(32), .DEPTH_LOG2(11)) ring (
        .clk     (clk),
        .wr_en   (ring_we),
        .wr_addr (ring_waddr),
        .wr_data (ring_wdata),
        .rd_en   (ring_re),
        .rd_addr (ring_raddr),
        .rd_data (ring_rdata)
    );

    // slot results, nine rows of four slots in each word
    logic        res_re;
    logic [8:0]  res_raddr;
    logic [35:0] res_rdata;

    col_ram #(.LANES(4), .LANE_BITS(9), .DEPTH_LOG2(9)) results (
        .clk     (clk),
        .wr_en   (res_we),
        .wr_addr (res_waddr),
        .wr_data (res_wdata),
        .rd_en   (res_re),
        .rd_addr (res_raddr),
        .rd_data (res_rdata)
    );

    // column start tables, one per bank, even and odd columns apart
    logic        rt_bank;
    logic        rt_own;
    logic [4:0]  rt_eaddr;
    logic [4:0]  rt_oaddr;
    logic [10:0] rt_edata;
    logic [10:0] rt_odata;
    logic        rt_we_even;
    logic        rt_we_odd;
    logic [4:0]  rt_waddr;
    logic [10:0] rt_wdata;

    // Each table has one write and one read port, so it maps to distributed RAM. The
    // writer and the reader never own the same bank at once.
    logic [1:0]       tb_we_even;
    logic [1:0]       tb_we_odd;
    logic [1:0][4:0]  tb_waddr;
    logic [1:0][10:0] tb_wdata_even;
    logic [1:0][10:0] tb_wdata_odd;
    logic [1:0][4:0]  tb_raddr_even;
    logic [1:0][4:0]  tb_raddr_odd;
    logic [1:0][10:0] tb_rdata_even;
    logic [1:0][10:0] tb_rdata_odd;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            if (wt_own && wt_bank == 1'(b)) begin
                tb_we_even[b]    = wt_we;
                tb_we_odd[b]     = wt_we;
                tb_waddr[b]      = wt_waddr;
                tb_wdata_even[b] = wt_even_data;
                tb_wdata_odd[b]  = wt_odd_data;
                tb_raddr_even[b] = wt_raddr;
                tb_raddr_odd[b]  = wt_raddr;
            end else begin
                tb_we_even[b]    = rt_own && rt_bank == 1'(b) && rt_we_even;
                tb_we_odd[b]     = rt_own && rt_bank == 1'(b) && rt_we_odd;
                tb_waddr[b]      = rt_waddr;
                tb_wdata_even[b] = rt_wdata;
                tb_wdata_odd[b]  = rt_wdata;
                tb_raddr_even[b] = rt_eaddr;
                tb_raddr_odd[b]  = rt_oaddr;
            end
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_table
        logic [10:0] even_table [0:31];
        logic [10:0] odd_table [0:31];

        always_ff @(posedge clk) begin
            if (tb_we_even[b])
                even_table[tb_waddr[b]] <= tb_wdata_even[b];
            if (tb_we_odd[b])
                odd_table[tb_waddr[b]] <= tb_wdata_odd[b];
        end

        assign tb_rdata_even[b] = even_table[tb_raddr_even[b]];
        assign tb_rdata_odd[b]  = odd_table[tb_raddr_odd[b]];
    end

    assign wt_rdata = wt_rodd ? tb_rdata_odd[wt_bank] : tb_rdata_even[wt_bank];
    assign rt_edata = tb_rdata_even[rt_bank];
    assign rt_odata = tb_rdata_odd[rt_bank];

    // bank ownership: the ring half and the result region of a bank are released apart
    logic [1:0] ring_release;
    logic [1:0] result_release;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ring_busy   <= '0;
            result_busy <= '0;
        end else if (init) begin
            ring_busy   <= '0;
            result_busy <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (bank_take && wt_bank == 1'(b))
                    ring_busy[b] <= 1'b1;
                else if (ring_release[b])
                    ring_busy[b] <= 1'b0;
                if (job_valid && job_bank == 1'(b))
                    result_busy[b] <= 1'b1;
                else if (result_release[b])
                    result_busy[b] <= 1'b0;
            end
        end
    end

    col_emit emit (
        .clk            (clk),
        .rst            (rst),
        .init           (init),
        .rec_valid      (rec_valid),
        .rec_term       (rec_term),
        .rec_code       (rec_code),
        .rec_bank       (rec_bank),
        .rec_rows       (rec_rows),
        .rec_words      (rec_words),
        .job_valid      (job_valid),
        .job_bank       (job_bank),
        .job_rows       (job_rows),
        .ncols          (ncols),
        .proj_count     (proj_count),
        .proj_first     (proj_first),
        .proj_first_cls (proj_first_cls),
        .list_raddr     (list_raddr),
        .list_rdata     (list_rdata),
        .slot_on        (slot_on),
        .table_bank     (rt_bank),
        .table_own      (rt_own),
        .table_eaddr    (rt_eaddr),
        .table_oaddr    (rt_oaddr),
        .table_edata    (rt_edata),
        .table_odata    (rt_odata),
        .table_we_even  (rt_we_even),
        .table_we_odd   (rt_we_odd),
        .table_waddr    (rt_waddr),
        .table_wdata    (rt_wdata),
        .ring_re        (ring_re),
        .ring_raddr     (ring_raddr),
        .ring_rdata     (ring_rdata),
        .res_re         (res_re),
        .res_raddr      (res_raddr),
        .res_rdata      (res_rdata),
        .ring_release   (ring_release),
        .result_release (result_release),
        .tf_valid       (tf_valid),
        .tf_ready       (tf_ready),
        .tf_data        (tf_data),
        .tf_keep        (tf_keep),
        .tf_field       (tf_field),
        .tf_sep         (tf_sep),
        .tf_term        (tf_term),
        .tf_pred        (tf_pred),
        .tf_eot         (tf_eot),
        .tf_error       (tf_error),
        .tf_error_code  (tf_error_code),
        .tf_error_lane  (tf_error_lane),
        .task_done      (task_done)
    );

endmodule
