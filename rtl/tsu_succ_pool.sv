// ----------------------------------------------------------------------------
// tsu_succ_pool.sv : successor list nodes and their free map
// ----------------------------------------------------------------------------

module tsu_succ_pool
  import sueca_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // walker reads, one node per cycle
  input  logic                          read_valid,
  input  logic [NODE_W-1:0]             read_node,
  output logic [TASK_W-1:0]             read_succ,
  output logic                          read_next_valid,
  output logic [NODE_W-1:0]             read_next,

  // walker frees the node it has read
  input  logic                          free_valid,
  input  logic [NODE_W-1:0]             free_node,

  // link engine writes, one per macro
  input  logic [3:0]                    write_valid,
  input  logic [3:0][NODE_W-3:0]        write_word,
  input  logic [3:0][TASK_W-1:0]        write_succ,
  input  logic [3:0]                    write_next_valid,
  input  logic [3:0][NODE_W-1:0]        write_next,
  output logic [3:0]                    write_grant,

  // allocation, one free node offered per macro
  output logic [3:0]                    node_free_valid,
  output logic [3:0][NODE_W-3:0]        node_free_word,
  input  logic [3:0]                    node_take
);

  localparam int WORDS = 1 << (NODE_W - 2);

  // --------------------------------------------------------------------------
  // Node word
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [TASK_W-1:0] succ;
    logic              next_valid;
    logic [NODE_W-1:0] next;
    logic [11:0]       spare;
  } node_word_t;

  // first set bit of a free map row
  function automatic logic [NODE_W-3:0] first_free(input logic [WORDS-1:0] map);
    first_free = '0;
    for (int i = WORDS - 1; i >= 0; i--) begin
      if (map[i]) begin
        first_free = (NODE_W-2)'(i);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [3:0]             walker_hit;
  logic [3:0]             read_macro;
  node_word_t [3:0]       read_data;
  node_word_t             selected;

  // The walker's next pointer reaches these address pins in the cycle it is
  // read, so the walker always wins its macro and a link write waits.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      walker_hit[j] = read_valid && (read_node[1:0] == 2'(j));
    end
  end

  assign write_grant = write_valid & ~walker_hit;

  for (genvar j = 0; j < 4; j++) begin : gen_macro

    node_word_t store;
    logic [31:0] data;

    always_comb begin
      store            = '0;
      store.succ       = write_succ[j];
      store.next_valid = write_next_valid[j];
      store.next       = write_next[j];
    end

    tsu_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (walker_hit[j] || write_valid[j]),
      .we    (!walker_hit[j]),
      .addr  (walker_hit[j] ? read_node[NODE_W-1:2] : write_word[j]),
      .wdata (store),
      .rdata (data)
    );

    assign read_data[j] = node_word_t'(data);

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_macro <= '0;
    end
    else begin
      read_macro <= walker_hit;
    end
  end

  // read data select
  always_comb begin
    selected = '0;
    for (int j = 0; j < 4; j++) begin
      selected = selected | (read_data[j] & {32{read_macro[j]}});
    end
  end

  assign read_succ       = selected.succ;
  assign read_next_valid = selected.next_valid;
  assign read_next       = selected.next;

  // --------------------------------------------------------------------------
  // Free map
  // --------------------------------------------------------------------------

  // One free node per macro is offered from a register. An offer that is
  // taken is withdrawn for a cycle while the map row settles.
  for (genvar j = 0; j < 4; j++) begin : gen_map

    logic [WORDS-1:0]  map;
    logic              take;
    logic              release_here;
    logic              offer_valid;
    logic [NODE_W-3:0] offer_word;

    assign take         = node_take[j];
    assign release_here = free_valid && (free_node[1:0] == 2'(j));

    always_ff @(posedge clk) begin
      if (rst) begin
        map <= '1;
      end
      else begin
        if (take) begin
          map[offer_word] <= 1'b0;
        end
        if (release_here) begin
          map[free_node[NODE_W-1:2]] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        offer_valid <= 1'b0;
        offer_word  <= '0;
      end
      else begin
        offer_valid <= (|map) && !take;
        offer_word  <= first_free(map);
      end
    end

    assign node_free_valid[j] = offer_valid;
    assign node_free_word[j]  = offer_word;

    node_released_twice : assert property (
      @(posedge clk) (rst !== 1'b0) || !(release_here) || (!map[free_node[NODE_W-1:2]])
    );

    node_taken_free : assert property (
      @(posedge clk) (rst !== 1'b0) || !(take) || (offer_valid && map[offer_word])
    );

  end

endmodule
