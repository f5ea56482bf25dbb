// Sixteen-place request queue with two pushes and one pop a cycle
module mwd_request_queue #(
    parameter WIDTH = 50
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push_first,
    input  wire [WIDTH-1:0] first_data,
    input  wire             push_second,
    input  wire [WIDTH-1:0] second_data,
    input  wire             pop,
    output wire             empty,
    output wire [WIDTH-1:0] head,
    output reg  [4:0]       count
);

    reg  [3:0]          write_pointer;
    reg  [3:0]          read_pointer;
    wire [3:0]          second_pointer;
    wire [WIDTH-1:0]    even_data;
    wire [WIDTH-1:0]    odd_data;
    wire [16*WIDTH-1:0] places;

    // The second request goes behind the first one when both are pushed.
    // The two land in places of opposite parity, so the choice between them
    // is made once for the even places and once for the odd ones.
    assign second_pointer = push_first ? write_pointer + 4'd1 : write_pointer;
    assign even_data = (push_first & ~write_pointer[0]) ? first_data : second_data;
    assign odd_data = (push_first & write_pointer[0]) ? first_data : second_data;

    // storage
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_place
            reg  [WIDTH-1:0] place;
            wire             load;

            assign load = (push_first & (write_pointer == index)) | (push_second & (second_pointer == index));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    place <= {WIDTH{1'b0}};
                end else if (load) begin
                    place <= (index % 2 == 1) ? odd_data : even_data;
                end
            end

            assign places[index*WIDTH +: WIDTH] = place;
        end
    endgenerate

    assign head = places[read_pointer*WIDTH +: WIDTH];
    assign empty = (count == 5'd0);

    // pointers and fill level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            write_pointer <= write_pointer + {3'd0, push_first} + {3'd0, push_second};
            read_pointer <= read_pointer + {3'd0, pop};
            count <= count + {4'd0, push_first} + {4'd0, push_second} - {4'd0, pop};
        end
    end

endmodule
