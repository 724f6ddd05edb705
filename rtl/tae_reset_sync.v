// ============================================================================
// tae_reset_sync.v : reset synchronizer and synchronous reset stages
// ============================================================================

module tae_reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    output wire port_enable,
    output wire reset_n
);

    wire first_qn;
    wire second_qn;
    wire first_q;
    wire synced_n;

    reg       hold_first;
    reg       hold_second;
    reg [3:0] release_count;
    reg       released;

    // Asynchronous assertion, synchronous release
    DFFASRHQNx1_ASAP7_75t_R u_sync_first (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (reset_pin_n),
        .SETN   (1'b1),
        .QN     (first_qn)
    );

    assign first_q = ~first_qn;

    DFFASRHQNx1_ASAP7_75t_R u_sync_second (
        .CLK    (clk),
        .D      (first_q),
        .RESETN (reset_pin_n),
        .SETN   (1'b1),
        .QN     (second_qn)
    );

    assign synced_n = ~second_qn;

    // Synchronous reset stages
    always @(posedge clk) begin
        hold_first  <= synced_n;
        hold_second <= hold_first;
    end

    // A pulse on the pin shorter than a cycle still gives the logic 16 cycles
    // of reset. The partitions take the core reset a few stages later, and
    // the top must stay in reset until they have cleared their outputs, or a
    // beat of an aborted candidate would leave after the reset.
    always @(posedge clk) begin
        if (!hold_second) begin
            release_count <= 4'd0;
        end else if (release_count != 4'd15) begin
            release_count <= release_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        released <= hold_second & (release_count == 4'd15);
    end

    assign reset_n = released;

    // The synchronizer output falls without a clock edge. It gates the
    // handshake outputs of the domain and reaches logic only through another
    // synchronizer, and every state register takes its reset from the plain
    // stages. After a pulse shorter than a cycle the synchronizer releases
    // before the plain stages have fallen, so every stage gates the ports, to
    // keep them shut from the pulse until the logic has been reset and
    // released. At power-on the stages hold no defined value while the clock
    // is stopped.
    assign port_enable = synced_n & hold_first & hold_second & released;

endmodule
