// ============================================================================
// hoist_tae.v : Hoist-TAE top level with eight partitions
// ============================================================================

module hoist_tae (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         axi_rst_n,
    output wire         axi_clk_out,

    input  wire [7:0]   pil_valid,
    input  wire [7:0]   pil_last,
    input  wire [767:0] pil_data,
    output wire [7:0]   pil_ready,

    input  wire         seed_valid,
    input  wire         seed_last,
    input  wire [31:0]  seed_data,
    output wire         seed_ready,

    output wire         tim_valid,
    output wire [31:0]  tim_data,
    output wire         est_valid,
    output wire         est_last,
    output wire [767:0] est_data,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [15:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         irq,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire axi_clk;
    wire core_port_enable;
    wire core_sync_reset_n;
    wire axi_port_enable;
    wire axi_reset_n;

    reg       core_reset_n;
    reg [1:0] partition_reset;

    wire      partition_rst_n;

    tae_clock_divider u_divider (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .axi_rst_n  (axi_rst_n),
        .test_mode  (test_mode),
        .axi_clk    (axi_clk)
    );

    // Forwarded AXI clock
    BUFx4_ASAP7_75t_R u_axi_clk_buffer (
        .A (axi_clk),
        .Y (axi_clk_out)
    );

    tae_reset_sync u_core_reset (
        .clk         (core_clk),
        .reset_pin_n (core_rst_n),
        .port_enable (core_port_enable),
        .reset_n     (core_sync_reset_n)
    );

    tae_reset_sync u_axi_reset (
        .clk         (axi_clk),
        .reset_pin_n (axi_rst_n),
        .port_enable (axi_port_enable),
        .reset_n     (axi_reset_n)
    );

    // Core reset distribution
    // The partitions get two stages and the top logic one. The top therefore
    // raises pil_ready only when the partitions are out of reset, and it takes
    // their outputs only after they have been cleared.
    always @(posedge core_clk) begin
        core_reset_n    <= core_sync_reset_n;
        partition_reset <= {partition_reset[0], core_sync_reset_n};
    end

    assign partition_rst_n = partition_reset[1];

    // ------------------------------------------------------------------------
    // Partition signals
    // ------------------------------------------------------------------------

    wire [7:0]   part_pil_valid;
    wire [7:0]   part_pil_last;
    wire [767:0] part_pil_data;
    wire [7:0]   part_pil_credit;
    wire [15:0]  part_grid_full;
    wire [7:0]   part_prof_valid;
    wire [127:0] part_prof_data;
    wire [7:0]   part_est_valid;
    wire [7:0]   part_est_last;
    wire [767:0] part_est_data;
    wire [7:0]   part_dbg_rvalid;
    wire [127:0] part_dbg_rdata;
    wire [7:0]   part_bist_done;
    wire [23:0]  part_bist_fail;

    wire         spine_seq_valid;
    wire         spine_seq_first;
    wire         spine_seq_last;
    wire [2:0]   spine_seq_op;
    wire [23:0]  spine_seq_param;
    wire [1:0]   spine_dmrs_sym;
    wire [7:0]   spine_dbg_valid;
    wire [8:0]   spine_dbg_addr;
    wire         spine_bist_start;

    // ------------------------------------------------------------------------
    // Pilot streams
    // ------------------------------------------------------------------------

    wire [7:0]   pil_ready_q;
    wire [7:0]   west_valid;
    wire [7:0]   west_last;
    wire [767:0] west_data;
    wire [7:0]   credit_return;
    wire [7:0]   stream_busy;
    wire         intake_block;

    genvar stream;
    genvar part;

    // One spine stage per column boundary in each direction
    generate
        for (stream = 0; stream < 8; stream = stream + 1) begin : pilot
            localparam integer COLUMN = stream % 4;

            tae_pilot_credit u_credit (
                .clk           (core_clk),
                .rst_n         (core_reset_n),
                .scan_en       (scan_en),
                .pil_valid     (pil_valid[stream]),
                .pil_last      (pil_last[stream]),
                .pil_data      (pil_data[96*stream +: 96]),
                .pil_ready     (pil_ready_q[stream]),
                .intake_block  (intake_block),
                .credit_return (credit_return[stream]),
                .beat_valid    (west_valid[stream]),
                .beat_last     (west_last[stream]),
                .beat_data     (west_data[96*stream +: 96]),
                .busy          (stream_busy[stream])
            );

            tae_gated_pipeline #(
                .WIDTH (97),
                .DEPTH (COLUMN)
            ) u_beat_spine (
                .clk       (core_clk),
                .rst_n     (core_reset_n),
                .scan_en   (scan_en),
                .valid_in  (west_valid[stream]),
                .data_in   ({west_last[stream], west_data[96*stream +: 96]}),
                .valid_out (part_pil_valid[stream]),
                .data_out  ({part_pil_last[stream], part_pil_data[96*stream +: 96]})
            );

            tae_pipeline #(
                .WIDTH (1),
                .DEPTH (COLUMN)
            ) u_credit_spine (
                .clk      (core_clk),
                .rst_n    (core_reset_n),
                .data_in  (part_pil_credit[stream]),
                .data_out (credit_return[stream])
            );
        end
    endgenerate

    assign pil_ready = pil_ready_q & {8{core_port_enable}};

    // ------------------------------------------------------------------------
    // Seeds and candidate queue
    // ------------------------------------------------------------------------

    wire        seed_ready_q;
    wire        queue_write;
    wire [17:0] queue_write_entry;
    wire [4:0]  queue_occupancy;
    wire        seeds_present;
    wire        queue_pop;
    wire        empty_done;
    wire        est_done;
    wire        head_valid;
    wire [3:0]  head_slot;
    wire [17:0] head_entry;
    wire        bist_start;

    tae_seed_input u_seed_input (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .seed_valid    (seed_valid),
        .seed_last     (seed_last),
        .seed_fields   (seed_data[21:6]),
        .seed_ready    (seed_ready_q),
        .intake_block  (intake_block),
        .grid_restart  (bist_start),
        .empty_done    (empty_done),
        .estimate_done (est_done),
        .write         (queue_write),
        .write_entry   (queue_write_entry),
        .occupancy     (queue_occupancy),
        .seeds_present (seeds_present)
    );

    tae_candidate_queue u_queue (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .write       (queue_write),
        .write_entry (queue_write_entry),
        .pop         (queue_pop),
        .head_valid  (head_valid),
        .head_slot   (head_slot),
        .head_entry  (head_entry)
    );

    assign seed_ready = seed_ready_q & core_port_enable;

    // ------------------------------------------------------------------------
    // Sequencer and sequence spine
    // ------------------------------------------------------------------------

    wire [15:0] centre_grid_full;
    wire [7:0]  cfg_n_sym;
    wire        cfg_two_symbols;
    wire [3:0]  cfg_fft_log2;
    wire [30:0] cfg_cinit0_s0;
    wire [30:0] cfg_cinit0_s1;
    wire [30:0] cfg_cinit1_s0;
    wire [30:0] cfg_cinit1_s1;

    wire        candidate_start;
    wire [11:0] candidate_coarse;
    wire        refine_valid;
    wire [19:0] refine_delay;
    wire [5:0]  refine_exponent;
    wire        refine_edge;
    wire        candidate_busy;
    wire        tim_valid_q;
    wire [31:0] tim_data_q;

    wire        seq_valid;
    wire        seq_first;
    wire        seq_last;
    wire [2:0]  seq_op;
    wire [23:0] seq_param;
    wire [1:0]  dmrs_sym;

    tae_candidate_sequencer u_sequencer (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .head_valid       (head_valid),
        .head_slot        (head_slot),
        .head_entry       (head_entry),
        .pop              (queue_pop),
        .empty_done       (empty_done),
        .grid_full        (centre_grid_full),
        .intake_block     (intake_block),
        .cfg_n_sym        (cfg_n_sym),
        .cfg_two_symbols  (cfg_two_symbols),
        .cfg_fft_log2     (cfg_fft_log2),
        .cfg_cinit0_s0    (cfg_cinit0_s0),
        .cfg_cinit0_s1    (cfg_cinit0_s1),
        .cfg_cinit1_s0    (cfg_cinit1_s0),
        .cfg_cinit1_s1    (cfg_cinit1_s1),
        .candidate_start  (candidate_start),
        .candidate_coarse (candidate_coarse),
        .refine_valid     (refine_valid),
        .refine_delay     (refine_delay),
        .refine_exponent  (refine_exponent),
        .refine_edge      (refine_edge),
        .est_done         (est_done),
        .busy             (candidate_busy),
        .tim_valid        (tim_valid_q),
        .tim_data         (tim_data_q),
        .seq_valid        (seq_valid),
        .seq_first        (seq_first),
        .seq_last         (seq_last),
        .seq_op           (seq_op),
        .seq_param        (seq_param),
        .dmrs_sym         (dmrs_sym)
    );

    tae_gated_pipeline #(
        .WIDTH (31),
        .DEPTH (2)
    ) u_seq_spine (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .valid_in  (seq_valid),
        .data_in   ({seq_first, seq_last, seq_op, seq_param, dmrs_sym}),
        .valid_out (spine_seq_valid),
        .data_out  ({spine_seq_first, spine_seq_last, spine_seq_op, spine_seq_param, spine_dmrs_sym})
    );

    // ------------------------------------------------------------------------
    // Combine and refinement
    // ------------------------------------------------------------------------

    wire         centre_prof_valid;
    wire [127:0] centre_prof_data;
    wire         peak_valid;
    wire [4:0]   peak_index;
    wire [33:0]  peak_power;
    wire [33:0]  left_power;
    wire [33:0]  right_power;

    // All eight partitions send their profile beats in the same cycle
    tae_gated_pipeline #(
        .WIDTH (128),
        .DEPTH (2)
    ) u_prof_spine (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .valid_in  (part_prof_valid[0]),
        .data_in   (part_prof_data),
        .valid_out (centre_prof_valid),
        .data_out  (centre_prof_data)
    );

    tae_profile_combine u_combine (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .restart     (candidate_start),
        .prof_valid  (centre_prof_valid),
        .prof_data   (centre_prof_data),
        .peak_valid  (peak_valid),
        .peak_index  (peak_index),
        .peak_power  (peak_power),
        .left_power  (left_power),
        .right_power (right_power)
    );

    tae_refine u_refine (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .peak_valid   (peak_valid),
        .peak_index   (peak_index),
        .peak_power   (peak_power),
        .left_power   (left_power),
        .right_power  (right_power),
        .coarse       (candidate_coarse),
        .result_valid (refine_valid),
        .delay        (refine_delay),
        .exponent     (refine_exponent),
        .edge_flag    (refine_edge)
    );

    // ------------------------------------------------------------------------
    // Results to the east pins
    // ------------------------------------------------------------------------

    wire tim_valid_east;
    wire est_valid_east;
    wire est_last_east;

    tae_pipeline #(
        .WIDTH (33),
        .DEPTH (2)
    ) u_tim_spine (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  ({tim_valid_q, tim_data_q}),
        .data_out ({tim_valid_east, tim_data})
    );

    tae_pipeline #(
        .WIDTH (2),
        .DEPTH (4)
    ) u_est_control (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  ({part_est_valid[0], part_est_last[0]}),
        .data_out ({est_valid_east, est_last_east})
    );

    // Equal latency for every column, padded at the partition end
    generate
        for (part = 0; part < 8; part = part + 1) begin : estimate
            tae_gated_pipeline #(
                .WIDTH (96),
                .DEPTH (4)
            ) u_est_spine (
                .clk       (core_clk),
                .rst_n     (core_reset_n),
                .scan_en   (scan_en),
                .valid_in  (part_est_valid[part]),
                .data_in   (part_est_data[96*part +: 96]),
                .valid_out (),
                .data_out  (est_data[96*part +: 96])
            );
        end
    endgenerate

    assign est_done  = est_valid_east & est_last_east;
    assign est_valid = est_valid_east & core_port_enable;
    assign est_last  = est_last_east & core_port_enable;
    assign tim_valid = tim_valid_east & core_port_enable;

    // ------------------------------------------------------------------------
    // Control spine for BIST, window reads and grid status
    // ------------------------------------------------------------------------

    wire [7:0]   dbg_valid;
    wire [8:0]   dbg_addr;
    wire         centre_bist_done;
    wire [23:0]  centre_bist_fail;
    wire [7:0]   centre_dbg_rvalid;
    wire [127:0] centre_dbg_rdata;

    tae_pipeline #(
        .WIDTH (18),
        .DEPTH (2)
    ) u_request_spine (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  ({bist_start, dbg_valid, dbg_addr}),
        .data_out ({spine_bist_start, spine_dbg_valid, spine_dbg_addr})
    );

    tae_pipeline #(
        .WIDTH (41),
        .DEPTH (2)
    ) u_status_spine (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  ({part_bist_done[0], part_bist_fail, part_grid_full}),
        .data_out ({centre_bist_done, centre_bist_fail, centre_grid_full})
    );

    generate
        for (part = 0; part < 8; part = part + 1) begin : window
            tae_gated_pipeline #(
                .WIDTH (16),
                .DEPTH (2)
            ) u_dbg_spine (
                .clk       (core_clk),
                .rst_n     (core_reset_n),
                .scan_en   (scan_en),
                .valid_in  (part_dbg_rvalid[part]),
                .data_in   (part_dbg_rdata[16*part +: 16]),
                .valid_out (centre_dbg_rvalid[part]),
                .data_out  (centre_dbg_rdata[16*part +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // BIST and profile window, core side
    // ------------------------------------------------------------------------

    wire        bist_request;
    wire        bist_active;
    wire        bist_answer_event;
    wire [1:0]  bist_answer_code;
    wire        bist_done_event;
    wire [23:0] bist_fail_bits;
    wire        window_request;
    wire [11:0] window_address;
    wire        window_busy;
    wire        window_done_event;
    wire [31:0] window_data;

    tae_bist_control u_bist (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .request        (bist_request),
        .pilot_busy     (|stream_busy),
        .seeds_present  (seeds_present),
        .candidate_busy (candidate_busy),
        .grid_full      (centre_grid_full),
        .bist_start     (bist_start),
        .bist_done      (centre_bist_done),
        .bist_fail      (centre_bist_fail),
        .active         (bist_active),
        .intake_block   (intake_block),
        .answer_event   (bist_answer_event),
        .answer_code    (bist_answer_code),
        .done_event     (bist_done_event),
        .fail_bits      (bist_fail_bits)
    );

    tae_window_read u_window (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .request    (window_request),
        .address    (window_address),
        .dbg_valid  (dbg_valid),
        .dbg_addr   (dbg_addr),
        .dbg_rvalid (centre_dbg_rvalid),
        .dbg_rdata  (centre_dbg_rdata),
        .busy       (window_busy),
        .done_event (window_done_event),
        .read_data  (window_data)
    );

    // ------------------------------------------------------------------------
    // Timing result as given at the east pins
    // ------------------------------------------------------------------------

    // The candidate event and LAST_TIM follow tim_valid and tim_data after the
    // port enable, so a result that a core reset stops in u_tim_spine is not
    // reported. The port enable falls without a clock edge, so it is taken
    // through a synchronizer and the valid is delayed to match. The data is
    // held until the next result, because the reset clears the east pipeline
    // before the AXI domain loads LAST_TIM.
    reg  [1:0]  tim_pin_valid;
    reg  [31:0] tim_pin_data;

    wire        tim_port_open;
    wire        tim_given;
    wire        tim_data_clk;

    tae_synchronizer u_tim_port_sync (
        .clk       (core_clk),
        .level_in  (core_port_enable),
        .level_out (tim_port_open)
    );

    always @(posedge core_clk) begin
        if (!core_reset_n)
            tim_pin_valid <= 2'd0;
        else
            tim_pin_valid <= {tim_pin_valid[0], tim_valid_east};
    end

    assign tim_given = tim_pin_valid[1] & tim_port_open;

    tae_clock_gate u_tim_data_gate (
        .clk       (core_clk),
        .enable    (tim_valid_east),
        .scan_en   (scan_en),
        .gated_clk (tim_data_clk)
    );

    always @(posedge tim_data_clk) begin
        tim_pin_data <= tim_data;
    end

    // Candidate event, held two cycles for the AXI domain
    reg [1:0] tim_event_hold;

    always @(posedge core_clk) begin
        if (!core_reset_n)
            tim_event_hold <= 2'd0;
        else
            tim_event_hold <= {tim_event_hold[0], tim_given};
    end

    // ------------------------------------------------------------------------
    // AXI registers
    // ------------------------------------------------------------------------

    wire s_axi_awready_q;
    wire s_axi_wready_q;
    wire s_axi_bvalid_q;
    wire s_axi_arready_q;
    wire s_axi_rvalid_q;

    tae_axi_registers u_axi_registers (
        .clk               (axi_clk),
        .rst_n             (axi_reset_n),
        .scan_en           (scan_en),
        .port_enable       (axi_port_enable),
        .core_port_enable  (core_port_enable),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready_q),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready_q),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid_q),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready_q),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_rvalid      (s_axi_rvalid_q),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .irq               (irq),
        .cfg_n_sym         (cfg_n_sym),
        .cfg_two_symbols   (cfg_two_symbols),
        .cfg_fft_log2      (cfg_fft_log2),
        .cfg_cinit0_s0     (cfg_cinit0_s0),
        .cfg_cinit0_s1     (cfg_cinit0_s1),
        .cfg_cinit1_s0     (cfg_cinit1_s0),
        .cfg_cinit1_s1     (cfg_cinit1_s1),
        .candidate_busy    (candidate_busy),
        .queue_count       (queue_occupancy),
        .bist_running      (bist_active),
        .tim_event         (|tim_event_hold),
        .tim_data          (tim_pin_data),
        .bist_request      (bist_request),
        .bist_answer_event (bist_answer_event),
        .bist_answer_code  (bist_answer_code),
        .bist_done_event   (bist_done_event),
        .bist_fail_bits    (bist_fail_bits),
        .window_request    (window_request),
        .window_address    (window_address),
        .window_busy       (window_busy),
        .window_done_event (window_done_event),
        .window_data       (window_data)
    );

    assign s_axi_awready = s_axi_awready_q & axi_port_enable;
    assign s_axi_wready  = s_axi_wready_q & axi_port_enable;
    assign s_axi_bvalid  = s_axi_bvalid_q & axi_port_enable;
    assign s_axi_arready = s_axi_arready_q & axi_port_enable;
    assign s_axi_rvalid  = s_axi_rvalid_q & axi_port_enable;

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------

    // Scan chains are stitched after synthesis
    assign scan_out[7:0] = 8'd0;

    tae_partition u_part0 (
        .core_clk    (core_clk),
        .rst_n       (partition_rst_n),
        .pil_valid   (part_pil_valid[0]),
        .pil_last    (part_pil_last[0]),
        .pil_data    (part_pil_data[95:0]),
        .pil_credit  (part_pil_credit[0]),
        .grid_full   (part_grid_full[1:0]),
        .seq_valid   (spine_seq_valid),
        .seq_first   (spine_seq_first),
        .seq_last    (spine_seq_last),
        .seq_op      (spine_seq_op),
        .seq_param   (spine_seq_param),
        .dmrs_sym    (spine_dmrs_sym),
        .prof_valid  (part_prof_valid[0]),
        .prof_data   (part_prof_data[15:0]),
        .est_valid   (part_est_valid[0]),
        .est_last    (part_est_last[0]),
        .est_data    (part_est_data[95:0]),
        .dbg_valid   (spine_dbg_valid[0]),
        .dbg_addr    (spine_dbg_addr),
        .dbg_rvalid  (part_dbg_rvalid[0]),
        .dbg_rdata   (part_dbg_rdata[15:0]),
        .bist_start  (spine_bist_start),
        .bist_done   (part_bist_done[0]),
        .bist_fail   (part_bist_fail[2:0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    tae_partition u_part1 (
        .core_clk    (core_clk),
        .rst_n       (partition_rst_n),
        .pil_valid   (part_pil_valid[1]),
        .pil_last    (part_pil_last[1]),
        .pil_data    (part_pil_data[191:96]),
        .pil_credit  (part_pil_credit[1]),
        .grid_full   (part_grid_full[3:2]),
        .seq_valid   (spine_seq_valid),
        .seq_first   (spine_seq_first),
        .seq_last    (spine_seq_last),
        .seq_op      (spine_seq_op),
        .seq_param   (spine_seq_param),
        .dmrs_sym    (spine_dmrs_sym),
        .prof_valid  (part_prof_valid[1]),
        .prof_data   (part_prof_data[31:16]),
        .est_valid   (part_est_valid[1]),
        .est_last    (part_est_last[1]),
        .est_data    (part_est_data[191:96]),
        .dbg_valid   (spine_dbg_valid[1]),
        .dbg_addr    (spine_dbg_addr),
        .dbg_rvalid  (part_dbg_rvalid[1]),
        .dbg_rdata   (part_dbg_rdata[31:16]),
        .bist_start  (spine_bist_start),
        .bist_done   (part_bist_done[1]),
        .bist_fail   (part_bist_fail[5:3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    tae_partition u_part2 (
        .core_clk    (core_clk),
        .rst_n       (partition_rst_n),
        .pil_valid   (part_pil_valid[2]),
        .pil_last    (part_pil_last[2]),
        .pil_data    (part_pil_data[287:192]),
        .pil_credit  (part_pil_credit[2]),
        .grid_full   (part_grid_full[5:4]),
        .seq_valid   (spine_seq_valid),
        .seq_first   (spine_seq_first),
        .seq_last    (spine_seq_last),
        .seq_op      (spine_seq_op),
        .seq_param   (spine_seq_param),
        .dmrs_sym    (spine_dmrs_sym),
        .prof_valid  (part_prof_valid[2]),
        .prof_data   (part_prof_data[47:32]),
        .est_valid   (part_est_valid[2]),
        .est_last    (part_est_last[2]),
        .est_data    (part_est_data[287:192]),
        .dbg_valid   (spine_dbg_valid[2]),
        .dbg_addr    (spine_dbg_addr),
        .dbg_rvalid  (part_dbg_rvalid[2]),
        .dbg_rdata   (part_dbg_rdata[47:32]),
        .bist_start  (spine_bist_start),
        .bist_done   (part_bist_done[2]),
        .bist_fail   (part_bist_fail[8:6]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[19:16]),
        .scan_out    (scan_out[19:16])
    );

    tae_partition u_part3 (
        .core_clk    (core_clk),
        .rst_n       (partition_rst_n),
        .pil_valid   (part_pil_valid[3]),
        .pil_last    (part_pil_last[3]),
        .pil_data    (part_pil_data[383:288]),
        .pil_credit  (part_pil_credit[3]),
        .grid_full   (part_grid_full[7:6]),
        .seq_valid   (spine_seq_valid),
        .seq_first   (spine_seq_first),
        .seq_last    (spine_seq_last),
        .seq_op      (spine_seq_op),
        .seq_param   (spine_seq_param),
        .dmrs_sym    (spine_dmrs_sym),
        .prof_valid  (part_prof_valid[3]),
        .prof_data   (part_prof_data[63:48]),
        .est_valid   (part_est_valid[3]),
        .est_last    (part_est_last[3]),
        .est_data    (part_est_data[383:288]),
        .dbg_valid   (spine_dbg_valid[3]),
        .dbg_addr    (spine_dbg_addr),
        .dbg_rvalid  (part_dbg_rvalid[3]),
        .dbg_rdata   (part_dbg_rdata[63:48]),
        .bist_start  (spine_bist_start),
        .bist_done   (part_bist_done[3]),
        .bist_fail   (part_bist_fail[11:9]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[23:20]),
        .scan_out    (scan_out[23:20])
    );

    tae_partition u_part4 (
        .core_clk    (core_clk),
        .rst_n       (partition_rst_n),
        .pil_valid   (part_pil_valid[4]),
        .pil_last    (part_pil_last[4]),
        .pil_data    (part_pil_data[479:384]),
        .pil_credit  (part_pil_credit[4]),
        .grid_full   (part_grid_full[9:8]),
        .seq_valid   (spine_seq_valid),
        .seq_first   (spine_seq_first),
        .seq_last    (spine_seq_last),
        .seq_op      (spine_seq_op),
        .seq_param   (spine_seq_param),
        .dmrs_sym    (spine_dmrs_sym),
        .prof_valid  (part_prof_valid[4]),
        .prof_data   (part_prof_data[79:64]),
        .est_valid   (part_est_valid[4]),
        .est_last    (part_est_last[4]),
        .est_data    (part_est_data[479:384]),
        .dbg_valid   (spine_dbg_valid[4]),
        .dbg_addr    (spine_dbg_addr),
        .dbg_rvalid  (part_dbg_rvalid[4]),
        .dbg_rdata   (part_dbg_rdata[79:64]),
        .bist_start  (spine_bist_start),
        .bist_done   (part_bist_done[4]),
        .bist_fail   (part_bist_fail[14:12]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[27:24]),
        .scan_out    (scan_out[27:24])
    );

    tae_partition u_part5 (
        .core_clk    (core_clk),
        .rst_n       (partition_rst_n),
        .pil_valid   (part_pil_valid[5]),
        .pil_last    (part_pil_last[5]),
        .pil_data    (part_pil_data[575:480]),
        .pil_credit  (part_pil_credit[5]),
        .grid_full   (part_grid_full[11:10]),
        .seq_valid   (spine_seq_valid),
        .seq_first   (spine_seq_first),
        .seq_last    (spine_seq_last),
        .seq_op      (spine_seq_op),
        .seq_param   (spine_seq_param),
        .dmrs_sym    (spine_dmrs_sym),
        .prof_valid  (part_prof_valid[5]),
        .prof_data   (part_prof_data[95:80]),
        .est_valid   (part_est_valid[5]),
        .est_last    (part_est_last[5]),
        .est_data    (part_est_data[575:480]),
        .dbg_valid   (spine_dbg_valid[5]),
        .dbg_addr    (spine_dbg_addr),
        .dbg_rvalid  (part_dbg_rvalid[5]),
        .dbg_rdata   (part_dbg_rdata[95:80]),
        .bist_start  (spine_bist_start),
        .bist_done   (part_bist_done[5]),
        .bist_fail   (part_bist_fail[17:15]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[31:28]),
        .scan_out    (scan_out[31:28])
    );

    tae_partition u_part6 (
        .core_clk    (core_clk),
        .rst_n       (partition_rst_n),
        .pil_valid   (part_pil_valid[6]),
        .pil_last    (part_pil_last[6]),
        .pil_data    (part_pil_data[671:576]),
        .pil_credit  (part_pil_credit[6]),
        .grid_full   (part_grid_full[13:12]),
        .seq_valid   (spine_seq_valid),
        .seq_first   (spine_seq_first),
        .seq_last    (spine_seq_last),
        .seq_op      (spine_seq_op),
        .seq_param   (spine_seq_param),
        .dmrs_sym    (spine_dmrs_sym),
        .prof_valid  (part_prof_valid[6]),
        .prof_data   (part_prof_data[111:96]),
        .est_valid   (part_est_valid[6]),
        .est_last    (part_est_last[6]),
        .est_data    (part_est_data[671:576]),
        .dbg_valid   (spine_dbg_valid[6]),
        .dbg_addr    (spine_dbg_addr),
        .dbg_rvalid  (part_dbg_rvalid[6]),
        .dbg_rdata   (part_dbg_rdata[111:96]),
        .bist_start  (spine_bist_start),
        .bist_done   (part_bist_done[6]),
        .bist_fail   (part_bist_fail[20:18]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[35:32]),
        .scan_out    (scan_out[35:32])
    );

    tae_partition u_part7 (
        .core_clk    (core_clk),
        .rst_n       (partition_rst_n),
        .pil_valid   (part_pil_valid[7]),
        .pil_last    (part_pil_last[7]),
        .pil_data    (part_pil_data[767:672]),
        .pil_credit  (part_pil_credit[7]),
        .grid_full   (part_grid_full[15:14]),
        .seq_valid   (spine_seq_valid),
        .seq_first   (spine_seq_first),
        .seq_last    (spine_seq_last),
        .seq_op      (spine_seq_op),
        .seq_param   (spine_seq_param),
        .dmrs_sym    (spine_dmrs_sym),
        .prof_valid  (part_prof_valid[7]),
        .prof_data   (part_prof_data[127:112]),
        .est_valid   (part_est_valid[7]),
        .est_last    (part_est_last[7]),
        .est_data    (part_est_data[767:672]),
        .dbg_valid   (spine_dbg_valid[7]),
        .dbg_addr    (spine_dbg_addr),
        .dbg_rvalid  (part_dbg_rvalid[7]),
        .dbg_rdata   (part_dbg_rdata[127:112]),
        .bist_start  (spine_bist_start),
        .bist_done   (part_bist_done[7]),
        .bist_fail   (part_bist_fail[23:21]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[39:36]),
        .scan_out    (scan_out[39:36])
    );
endmodule
