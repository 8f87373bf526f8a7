module ec_spi_register #(
    parameter             WIDTH       = 16,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,
    input  wire             write,
    input  wire [WIDTH-1:0] data,
    output reg  [WIDTH-1:0] value
);

    wire gclk;

    ec_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_mode),
        .gclk        (gclk)
    );

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            value <= RESET_VALUE;
        else
            value <= data;
    end

endmodule
