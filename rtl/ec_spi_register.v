module ec_spi_register #(
    parameter             WIDTH       = 16,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             write,
    input  wire [WIDTH-1:0] data,
    output reg  [WIDTH-1:0] value
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            value <= RESET_VALUE;
        else if (write)
            value <= data;
    end

endmodule
