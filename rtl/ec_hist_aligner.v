module ec_hist_aligner #(
    parameter LANES = 4
) (
    input  wire                     clk,
    input  wire                     load,
    input  wire                     load_parity,
    input  wire [63:0]              load_word,
    input  wire                     first,
    input  wire [3:0]               base,
    input  wire [7:0]               rin,
    input  wire                     fresh,
    input  wire                     law,
    output reg  [(LANES+1)*16-1:0]  samples
);

    reg [7:0] slot [0:15];

    wire [7:0] silence = law ? 8'hd5 : 8'hff;

    integer i;

    // word store, indexed by position modulo 16
    always @(posedge clk) begin
        if (load) begin
            for (i = 0; i < 8; i = i + 1) begin
                slot[{load_parity, i[2:0]}] <= load_word[8*i +: 8];
            end
        end
    end

    // code selection and expansion
    genvar lane;
    generate
        for (lane = 0; lane <= LANES; lane = lane + 1) begin : g_code
            wire [3:0]  position = base - lane;
            wire [7:0]  stored = fresh ? silence : slot[position];
            wire [7:0]  code;
            wire [15:0] sample;

            if (lane == 0) begin : g_newest
                assign code = first ? rin : stored;
            end else begin : g_stored
                assign code = stored;
            end

            ec_law_expand u_expand (
                .code   (code),
                .law    (law),
                .sample (sample)
            );

            always @(posedge clk) begin
                samples[16*lane +: 16] <= sample;
            end
        end
    endgenerate

endmodule
