// Line store of the threshold: three 512x64 macros that hold, for each pair of columns, one
// 24-bit slot per stored line (line number mod 8, even column in the low 12 bits). A pair is
// read once a row, one pair ahead of use, when the even token before it leaves stage A; the
// two new pixels of a pair are written into their slot with a bit mask when the odd token
// leaves. Reads and writes therefore alternate, one of each every two tokens.
module thresh_store
  import chenille_pkg::*;
(
  input  logic clk,
  input  logic memory_clk,
  input  logic rst_n,
  input  logic clock_enable,
  input  logic advance,

  // Fetch check from the control
  input  logic fetch_check,
  input  logic [8:0] fetch_pair,
  output logic fetch_ready,
  input  logic frame_restart,

  // Stage A token
  input  logic a_valid,
  input  logic a_frame_end,
  input  logic [11:0] a_pixel,
  input  logic a_even,
  input  logic a_prefetch,
  input  logic [8:0] a_prefetch_pair,
  input  logic a_write,
  input  logic [8:0] a_write_pair,
  input  logic [2:0] a_slot,

  // Stored lines at the token's column, by slot
  output logic [7:0][11:0] a_column,

  // Macros
  input  bist_port_t bist_ls0,
  input  bist_port_t bist_ls1,
  input  bist_port_t bist_ls2,
  output logic [63:0] ls0_read_data,
  output logic [63:0] ls1_read_data,
  output logic [63:0] ls2_read_data
);

  typedef enum logic [1:0] {
    FETCH_NONE,
    FETCH_FLIGHT,
    FETCH_LANDED
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [8:0] loaded_pair;
  logic fetch_matched;
  logic leaving;
  logic prefetch_issue;
  logic fallback_issue;
  logic read_issue;
  logic write_issue;
  logic [8:0] read_pair;
  logic [7:0][11:0] odd_column;
  logic [11:0] even_pixel;
  logic [191:0] read_word;
  logic [191:0] write_word;
  logic [191:0] write_mask;
  logic [2:0] macro_enable;
  logic [8:0] address;
  logic [2:0][63:0] macro_read_data;

  // Fetch tracking
  assign fetch_matched = (loaded_pair == fetch_pair) & (fetch_state != FETCH_NONE);
  assign fetch_ready = ~fetch_check | fetch_matched;

  assign leaving = a_valid & advance & ~a_frame_end;
  assign prefetch_issue = leaving & a_even & a_prefetch;
  assign write_issue = leaving & ~a_even & a_write;

  // A pair that is not loaded is read only while stage A is empty, so no write can be waiting
  assign fallback_issue = fetch_check & ~fetch_matched & ~a_valid;
  assign read_issue = prefetch_issue | fallback_issue;
  assign read_pair = prefetch_issue ? a_prefetch_pair : fetch_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_NONE;
      loaded_pair <= 9'd0;
    end else if (read_issue) begin
      fetch_state <= FETCH_FLIGHT;
      loaded_pair <= read_pair;
    end else if (frame_restart || (fetch_check && fetch_matched && advance)) begin
      fetch_state <= FETCH_NONE;
    end else if (fetch_state == FETCH_FLIGHT) begin
      fetch_state <= FETCH_LANDED;
    end
  end

  // Odd half and even pixel kept when the even token leaves
  always_ff @(posedge clk) begin
    if (leaving && a_even) begin
      for (int slot = 0; slot < 8; slot++) begin
        odd_column[slot] <= read_word[24 * slot + 12 +: 12];
      end
      even_pixel <= a_pixel;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      a_column[slot] = a_even ? read_word[24 * slot +: 12] : odd_column[slot];
    end
  end

  // Macro access
  assign write_word = {8{a_pixel, even_pixel}};
  assign write_mask = 192'hFFFFFF << (24 * a_slot);

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      macro_enable[macro] = clock_enable & (read_issue | (write_issue & (write_mask[64 * macro +: 64] != 64'd0)));
    end
  end

  assign address = write_issue ? a_write_pair : read_pair;
  assign read_word = {macro_read_data[2], macro_read_data[1], macro_read_data[0]};

  // The macros run on the free clock so that BIST works while the threshold is stopped
  sram_512x64 u_ls0 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .enable(macro_enable[0]),
    .write(write_issue),
    .address(address),
    .write_data(write_word[63:0]),
    .bit_mask(write_mask[63:0]),
    .read_data(macro_read_data[0]),
    .bist(bist_ls0)
  );

  sram_512x64 u_ls1 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .enable(macro_enable[1]),
    .write(write_issue),
    .address(address),
    .write_data(write_word[127:64]),
    .bit_mask(write_mask[127:64]),
    .read_data(macro_read_data[1]),
    .bist(bist_ls1)
  );

  sram_512x64 u_ls2 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .enable(macro_enable[2]),
    .write(write_issue),
    .address(address),
    .write_data(write_word[191:128]),
    .bit_mask(write_mask[191:128]),
    .read_data(macro_read_data[2]),
    .bist(bist_ls2)
  );

  assign ls0_read_data = macro_read_data[0];
  assign ls1_read_data = macro_read_data[1];
  assign ls2_read_data = macro_read_data[2];

endmodule
