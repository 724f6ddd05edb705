// ============================================================================
// tae_axi_registers.v : AXI4-Lite register slave, window and BIST requests
// ============================================================================

module tae_axi_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        port_enable,
    input  wire        core_port_enable,

    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [15:0] s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output wire        irq,

    output reg  [7:0]  cfg_n_sym,
    output reg         cfg_two_symbols,
    output reg  [3:0]  cfg_fft_log2,
    output reg  [30:0] cfg_cinit0_s0,
    output reg  [30:0] cfg_cinit0_s1,
    output reg  [30:0] cfg_cinit1_s0,
    output reg  [30:0] cfg_cinit1_s1,

    input  wire        candidate_busy,
    input  wire [4:0]  queue_count,
    input  wire        bist_running,

    input  wire        tim_event,
    input  wire [31:0] tim_data,

    output reg         bist_request,
    input  wire        bist_answer_event,
    input  wire [1:0]  bist_answer_code,
    input  wire        bist_done_event,
    input  wire [23:0] bist_fail_bits,

    output reg         window_request,
    output reg  [11:0] window_address,
    input  wire        window_busy,
    input  wire        window_done_event,
    input  wire [31:0] window_data
);

    localparam [31:0] BLOCK_ID = 32'h54AE_0001;

    localparam [13:0] ADDR_ID          = 14'h0000;
    localparam [13:0] ADDR_OCC_CFG     = 14'h0001;
    localparam [13:0] ADDR_CINIT0_S0   = 14'h0002;
    localparam [13:0] ADDR_CINIT0_S1   = 14'h0003;
    localparam [13:0] ADDR_CINIT1_S0   = 14'h0004;
    localparam [13:0] ADDR_CINIT1_S1   = 14'h0005;
    localparam [13:0] ADDR_STATUS      = 14'h0008;
    localparam [13:0] ADDR_IRQ_STATUS  = 14'h0009;
    localparam [13:0] ADDR_IRQ_ENABLE  = 14'h000A;
    localparam [13:0] ADDR_CAND_COUNT  = 14'h000B;
    localparam [13:0] ADDR_LAST_TIM    = 14'h000C;
    localparam [13:0] ADDR_BIST_CTRL   = 14'h0010;
    localparam [13:0] ADDR_BIST_STATUS = 14'h0011;

    localparam [1:0]  RESP_OKAY   = 2'b00;
    localparam [1:0]  RESP_SLVERR = 2'b10;

    localparam [1:0]  ANSWER_ACCEPTED = 2'd1;
    localparam [1:0]  ANSWER_REFUSED  = 2'd2;

    localparam [3:0]  S_IDLE           = 4'd0;
    localparam [3:0]  S_WRITE_ACCEPT   = 4'd1;
    localparam [3:0]  S_WRITE          = 4'd2;
    localparam [3:0]  S_BIST_WAIT      = 4'd3;
    localparam [3:0]  S_WRITE_RESPONSE = 4'd4;
    localparam [3:0]  S_READ_ACCEPT    = 4'd5;
    localparam [3:0]  S_READ           = 4'd6;
    localparam [3:0]  S_WINDOW_WAIT    = 4'd7;
    localparam [3:0]  S_READ_RESPONSE  = 4'd8;
    localparam [3:0]  S_WRITE_CONFIRM  = 4'd9;
    localparam [3:0]  S_READ_CONFIRM   = 4'd10;

    // ------------------------------------------------------------------------
    // Core reset seen from the AXI domain
    // ------------------------------------------------------------------------

    wire core_enable_synced;
    wire core_in_reset;

    tae_synchronizer u_core_enable_sync (
        .clk       (clk),
        .level_in  (core_port_enable),
        .level_out (core_enable_synced)
    );

    assign core_in_reset = ~core_enable_synced;

    // ------------------------------------------------------------------------
    // Port state at the handshake edge
    // ------------------------------------------------------------------------

    // An AXI reset closes the pins at once but reaches this logic only some
    // edges later. A transaction therefore acts only when the port enable,
    // sampled at its handshake edge, shows that the pins were open, and is
    // dropped otherwise. The enable falls without a clock edge, so it is
    // sampled through a synchronizer, which adds one cycle to every access.
    wire port_open;

    tae_synchronizer u_port_open_sync (
        .clk       (clk),
        .level_in  (port_enable),
        .level_out (port_open)
    );

    // ------------------------------------------------------------------------
    // Core events
    // ------------------------------------------------------------------------

    // Each event is held for two core cycles and is sampled here once. It is
    // registered first to keep the counter and status updates behind it
    // within one AXI cycle rather than one core cycle.
    reg  tim_seen;
    reg  answer_seen;
    reg  done_seen;
    reg  window_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            tim_seen    <= 1'b0;
            answer_seen <= 1'b0;
            done_seen   <= 1'b0;
            window_seen <= 1'b0;
        end else begin
            tim_seen    <= tim_event;
            answer_seen <= bist_answer_event;
            done_seen   <= bist_done_event;
            window_seen <= window_done_event;
        end
    end

    // ------------------------------------------------------------------------
    // Transaction state
    // ------------------------------------------------------------------------

    reg  [3:0]  state;
    reg  [13:0] write_word;
    reg  [31:0] write_data;
    reg  [3:0]  write_strobe;
    reg  [13:0] read_word;

    wire [31:0] byte_mask;
    wire        read_window;

    assign byte_mask   = {{8{write_strobe[3]}}, {8{write_strobe[2]}},
                          {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    assign read_window = (read_word[13:12] == 2'b01);

    // ------------------------------------------------------------------------
    // Register write decode
    // ------------------------------------------------------------------------

    reg  [2:0]  irq_status;
    reg  [2:0]  irq_enable;
    reg  [31:0] cand_count;
    reg  [31:0] last_tim;
    reg         bist_refused;
    reg         bist_owned;
    reg  [23:0] fail_bits;

    wire        write_now;
    wire        write_occ;
    wire        write_cinit0_s0;
    wire        write_cinit0_s1;
    wire        write_cinit1_s0;
    wire        write_cinit1_s1;
    wire        write_irq_status;
    wire        write_irq_enable;
    wire        write_bist;

    wire [31:0] occ_word;
    wire [31:0] occ_merged;
    wire [7:0]  n_sym_written;
    wire [3:0]  log2_written;

    assign write_now        = (state == S_WRITE) & port_open;
    assign write_occ        = write_now & (write_word == ADDR_OCC_CFG);
    assign write_cinit0_s0  = write_now & (write_word == ADDR_CINIT0_S0);
    assign write_cinit0_s1  = write_now & (write_word == ADDR_CINIT0_S1);
    assign write_cinit1_s0  = write_now & (write_word == ADDR_CINIT1_S0);
    assign write_cinit1_s1  = write_now & (write_word == ADDR_CINIT1_S1);
    assign write_irq_status = write_now & (write_word == ADDR_IRQ_STATUS);
    assign write_irq_enable = write_now & (write_word == ADDR_IRQ_ENABLE);
    assign write_bist       = write_now & (write_word == ADDR_BIST_CTRL) &
                              write_strobe[0] & write_data[0];

    assign occ_word   = {12'd0, cfg_fft_log2, 7'd0, cfg_two_symbols, cfg_n_sym};
    assign occ_merged = (occ_word & ~byte_mask) | (write_data & byte_mask);

    // Saturation of n_sym to 1..192 and fft_log2 to 8..12
    assign n_sym_written = (occ_merged[7:0] == 8'd0)   ? 8'd1   :
                           (occ_merged[7:0] > 8'd192)  ? 8'd192 :
                                                         occ_merged[7:0];
    assign log2_written  = (occ_merged[19:16] < 4'd8)  ? 4'd8   :
                           (occ_merged[19:16] > 4'd12) ? 4'd12  :
                                                         occ_merged[19:16];

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    wire occ_clk;
    wire cinit0_s0_clk;
    wire cinit0_s1_clk;
    wire cinit1_s0_clk;
    wire cinit1_s1_clk;

    tae_clock_gate u_occ_gate (
        .clk       (clk),
        .enable    (write_occ | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (occ_clk)
    );

    tae_clock_gate u_cinit0_s0_gate (
        .clk       (clk),
        .enable    (write_cinit0_s0 | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (cinit0_s0_clk)
    );

    tae_clock_gate u_cinit0_s1_gate (
        .clk       (clk),
        .enable    (write_cinit0_s1 | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (cinit0_s1_clk)
    );

    tae_clock_gate u_cinit1_s0_gate (
        .clk       (clk),
        .enable    (write_cinit1_s0 | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (cinit1_s0_clk)
    );

    tae_clock_gate u_cinit1_s1_gate (
        .clk       (clk),
        .enable    (write_cinit1_s1 | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (cinit1_s1_clk)
    );

    always @(posedge occ_clk) begin
        if (!rst_n) begin
            cfg_n_sym       <= 8'd96;
            cfg_two_symbols <= 1'b1;
            cfg_fft_log2    <= 4'd12;
        end else begin
            cfg_n_sym       <= n_sym_written;
            cfg_two_symbols <= occ_merged[8];
            cfg_fft_log2    <= log2_written;
        end
    end

    wire [30:0] keep_mask;
    wire [30:0] cinit_bits;

    assign keep_mask  = ~byte_mask[30:0];
    assign cinit_bits = write_data[30:0] & byte_mask[30:0];

    always @(posedge cinit0_s0_clk) begin
        if (!rst_n)
            cfg_cinit0_s0 <= 31'd0;
        else
            cfg_cinit0_s0 <= (cfg_cinit0_s0 & keep_mask) | cinit_bits;
    end

    always @(posedge cinit0_s1_clk) begin
        if (!rst_n)
            cfg_cinit0_s1 <= 31'd0;
        else
            cfg_cinit0_s1 <= (cfg_cinit0_s1 & keep_mask) | cinit_bits;
    end

    always @(posedge cinit1_s0_clk) begin
        if (!rst_n)
            cfg_cinit1_s0 <= 31'd0;
        else
            cfg_cinit1_s0 <= (cfg_cinit1_s0 & keep_mask) | cinit_bits;
    end

    always @(posedge cinit1_s1_clk) begin
        if (!rst_n)
            cfg_cinit1_s1 <= 31'd0;
        else
            cfg_cinit1_s1 <= (cfg_cinit1_s1 & keep_mask) | cinit_bits;
    end

    // ------------------------------------------------------------------------
    // Interrupts, counters and BIST results
    // ------------------------------------------------------------------------

    wire       answer_wanted;
    wire [2:0] irq_set;
    wire [2:0] irq_clear;

    assign answer_wanted = (state == S_BIST_WAIT) & answer_seen;

    // A BIST request during core reset is refused at once
    assign irq_set[0] = tim_seen;
    assign irq_set[1] = done_seen & bist_owned;
    assign irq_set[2] = (answer_wanted & (bist_answer_code == ANSWER_REFUSED)) |
                        (write_bist & core_in_reset);

    // An event in the cycle of a W1C write wins
    assign irq_clear = write_irq_status ? write_data[2:0] & byte_mask[2:0] : 3'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            irq_status   <= 3'd0;
            irq_enable   <= 3'd0;
            last_tim     <= 32'd0;
            bist_refused <= 1'b0;
            bist_owned   <= 1'b0;
            fail_bits    <= 24'd0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;

            if (write_irq_enable)
                irq_enable <= (irq_enable & ~byte_mask[2:0]) | (write_data[2:0] & byte_mask[2:0]);

            if (tim_seen)
                last_tim <= tim_data;

            if (irq_set[2])
                bist_refused <= 1'b1;
            else if (answer_wanted & (bist_answer_code == ANSWER_ACCEPTED))
                bist_refused <= 1'b0;

            // A BIST started before an AXI reset loses its done interrupt
            if (answer_wanted & (bist_answer_code == ANSWER_ACCEPTED))
                bist_owned <= 1'b1;
            else if (done_seen)
                bist_owned <= 1'b0;

            if (done_seen)
                fail_bits <= bist_fail_bits;
        end
    end

    // Results since the last core reset
    always @(posedge clk) begin
        if (!rst_n)
            cand_count <= 32'd0;
        else if (core_in_reset)
            cand_count <= 32'd0;
        else if (tim_seen)
            cand_count <= cand_count + 32'd1;
    end

    assign irq = |(irq_status & irq_enable);

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] register_value;

    always @(*) begin
        case (read_word)
            ADDR_ID:          register_value = BLOCK_ID;
            ADDR_OCC_CFG:     register_value = occ_word;
            ADDR_CINIT0_S0:   register_value = {1'b0, cfg_cinit0_s0};
            ADDR_CINIT0_S1:   register_value = {1'b0, cfg_cinit0_s1};
            ADDR_CINIT1_S0:   register_value = {1'b0, cfg_cinit1_s0};
            ADDR_CINIT1_S1:   register_value = {1'b0, cfg_cinit1_s1};
            ADDR_STATUS:      register_value = {24'd0, core_in_reset, bist_running,
                                                queue_count, candidate_busy};
            ADDR_IRQ_STATUS:  register_value = {29'd0, irq_status};
            ADDR_IRQ_ENABLE:  register_value = {29'd0, irq_enable};
            ADDR_CAND_COUNT:  register_value = cand_count;
            ADDR_LAST_TIM:    register_value = last_tim;
            ADDR_BIST_STATUS: register_value = {fail_bits, 6'd0, bist_refused, bist_running};
            default:          register_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Transactions
    // ------------------------------------------------------------------------

    // One transaction at a time. A write with address and data both valid is
    // taken before a read pending in the same cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            state          <= S_IDLE;
            s_axi_awready  <= 1'b0;
            s_axi_wready   <= 1'b0;
            s_axi_bvalid   <= 1'b0;
            s_axi_arready  <= 1'b0;
            s_axi_rvalid   <= 1'b0;
            s_axi_rdata    <= 32'd0;
            s_axi_rresp    <= RESP_OKAY;
            bist_request   <= 1'b0;
            window_request <= 1'b0;
        end else begin
            bist_request   <= 1'b0;
            window_request <= 1'b0;

            case (state)
                S_IDLE: begin
                    if (s_axi_awvalid & s_axi_wvalid) begin
                        s_axi_awready <= 1'b1;
                        s_axi_wready  <= 1'b1;
                        state         <= S_WRITE_ACCEPT;
                    end else if (s_axi_arvalid) begin
                        s_axi_arready <= 1'b1;
                        state         <= S_READ_ACCEPT;
                    end
                end

                S_WRITE_ACCEPT: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready  <= 1'b0;
                    state         <= S_WRITE_CONFIRM;
                end

                S_WRITE_CONFIRM: begin
                    state <= S_WRITE;
                end

                S_WRITE: begin
                    if (!port_open) begin
                        state <= S_IDLE;
                    end else if (write_bist & ~core_in_reset) begin
                        bist_request <= 1'b1;
                        state        <= S_BIST_WAIT;
                    end else begin
                        s_axi_bvalid <= 1'b1;
                        state        <= S_WRITE_RESPONSE;
                    end
                end

                S_BIST_WAIT: begin
                    if (answer_seen | core_in_reset) begin
                        s_axi_bvalid <= 1'b1;
                        state        <= S_WRITE_RESPONSE;
                    end
                end

                S_WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        s_axi_bvalid <= 1'b0;
                        state        <= S_IDLE;
                    end
                end

                S_READ_ACCEPT: begin
                    s_axi_arready <= 1'b0;
                    state         <= S_READ_CONFIRM;
                end

                S_READ_CONFIRM: begin
                    state <= S_READ;
                end

                S_READ: begin
                    if (!port_open) begin
                        state <= S_IDLE;
                    end else if (!read_window) begin
                        s_axi_rdata  <= register_value;
                        s_axi_rresp  <= RESP_OKAY;
                        s_axi_rvalid <= 1'b1;
                        state        <= S_READ_RESPONSE;
                    end else if (core_in_reset) begin
                        s_axi_rdata  <= 32'd0;
                        s_axi_rresp  <= RESP_SLVERR;
                        s_axi_rvalid <= 1'b1;
                        state        <= S_READ_RESPONSE;
                    end else if (!window_busy) begin
                        window_request <= 1'b1;
                        state          <= S_WINDOW_WAIT;
                    end
                end

                S_WINDOW_WAIT: begin
                    if (core_in_reset) begin
                        s_axi_rdata  <= 32'd0;
                        s_axi_rresp  <= RESP_SLVERR;
                        s_axi_rvalid <= 1'b1;
                        state        <= S_READ_RESPONSE;
                    end else if (window_seen) begin
                        s_axi_rdata  <= window_data;
                        s_axi_rresp  <= RESP_OKAY;
                        s_axi_rvalid <= 1'b1;
                        state        <= S_READ_RESPONSE;
                    end
                end

                S_READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        s_axi_rvalid <= 1'b0;
                        state        <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Captured address and data
    always @(posedge clk) begin
        if (state == S_WRITE_ACCEPT) begin
            write_word   <= s_axi_awaddr[15:2];
            write_data   <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
        if (state == S_READ_ACCEPT) begin
            read_word      <= s_axi_araddr[15:2];
            window_address <= {s_axi_araddr[13:11], s_axi_araddr[10:7], s_axi_araddr[6:2]};
        end
    end

    assign s_axi_bresp = RESP_OKAY;

endmodule
