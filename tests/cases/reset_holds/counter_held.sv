// Write counter that a delayed reset clears.
module counter_held (
    input  logic       clk,
    input  logic       rst_n_in,
    input  logic       test_mode,
    input  logic       pending,
    output logic [3:0] count
);

    logic rst_n;
    logic reset_delay;

    rxdk_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    always_ff @(posedge clk) begin
        reset_delay <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_delay) begin
            count <= 4'd0;
        end else if (pending) begin
            count <= count + 4'd1;
        end
    end

endmodule
