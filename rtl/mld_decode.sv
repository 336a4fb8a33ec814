// The decode pipeline turns a request's host address into a device physical
// address through the two HDM decoders of its LD, in stages D2 to D7. We copy
// the LD's decoder and partition fields once at D2, so each request sees one
// consistent set, then match, strip the interleave (with a two-stage divide by
// 3 for the 3, 6 and 12 way sets), add the decoder start and partition base,
// and check bounds. A refused request keeps its place and leaves with the
// lowest cause that holds.
module mld_decode
  import mld_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // request leaving the credit check (A1 registers)
  input  logic                          in_valid,
  input  logic                          in_refused,
  input  logic [3:0]                    in_cause,
  input  host_hdr_t                     in_hdr,
  input  logic [SLOT_W-1:0]             in_slot,

  // LD state, read live at the bounds check
  input  logic [NUM_LDS-1:0]            ld_enable,
  input  logic [NUM_LDS-1:0]            ld_in_reset,

  // per-LD configuration, copied into the pipeline at D2
  input  logic [NUM_LDS-1:0][14:0]      part_base,
  input  logic [NUM_LDS-1:0][15:0]      part_size,
  input  logic [NUM_LDS-1:0][1:0]       dec_enable,
  input  logic [NUM_LDS-1:0][1:0][23:0] dec_base,
  input  logic [NUM_LDS-1:0][1:0][23:0] dec_size,
  input  logic [NUM_LDS-1:0][1:0][14:0] dec_skip,
  input  logic [NUM_LDS-1:0][1:0][3:0]  dec_ways,
  input  logic [NUM_LDS-1:0][1:0][2:0]  dec_gran,
  input  logic [NUM_LDS-1:0][1:0][3:0]  dec_position,

  // result of the bounds check (D7 registers), read by Q8
  output logic                          out_valid,
  output logic                          out_refused,
  output logic [3:0]                    out_cause,
  output logic [SLOT_W-1:0]             out_slot,
  output logic [1:0]                    out_channel,
  output fab_hdr_t                      out_hdr
);

  // fields that pass through unchanged
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [15:0]       tag;
    logic [3:0]        ld;
    logic [3:0]        opcode;
    logic              write;
    logic [1:0]        meta_field;
    logic [1:0]        meta_value;
  } request_t;

  // D2: LD snapshot
  // An LD-ID of NUM_LDS or more reads zeros here, since A1 has already refused it.
  logic [NUM_LDS-1:0] pick;
  logic [1:0]         snap_enable;
  logic [1:0][23:0]   snap_base;
  logic [1:0][23:0]   snap_size;
  logic [1:0][14:0]   snap_skip;
  logic [1:0][3:0]    snap_ways;
  logic [1:0][2:0]    snap_gran;
  logic [1:0][3:0]    snap_position;
  logic [14:0]        snap_part_base;
  logic [15:0]        snap_part_size;

  always_comb begin
    snap_enable = '0;
    snap_base = '0;
    snap_size = '0;
    snap_skip = '0;
    snap_ways = '0;
    snap_gran = '0;
    snap_position = '0;
    snap_part_base = '0;
    snap_part_size = '0;
    for (int l = 0; l < NUM_LDS; l++) begin
      pick[l] = (in_hdr.ld == LD_W'(l));
      snap_enable = snap_enable | (dec_enable[l] & {2{pick[l]}});
      snap_base = snap_base | (dec_base[l] & {48{pick[l]}});
      snap_size = snap_size | (dec_size[l] & {48{pick[l]}});
      snap_skip = snap_skip | (dec_skip[l] & {30{pick[l]}});
      snap_ways = snap_ways | (dec_ways[l] & {8{pick[l]}});
      snap_gran = snap_gran | (dec_gran[l] & {6{pick[l]}});
      snap_position = snap_position | (dec_position[l] & {8{pick[l]}});
      snap_part_base = snap_part_base | (part_base[l] & {15{pick[l]}});
      snap_part_size = snap_part_size | (part_size[l] & {16{pick[l]}});
    end
  end

  // D2: offset from each base, ways code
  logic [1:0][23:0] offset_high;
  logic [1:0]       below_base;
  logic [1:0]       power_ways;
  logic [1:0]       three_ways;
  logic [1:0]       usable;
  logic [1:0][2:0]  way_width;
  logic [1:0][3:0]  chunk_shift;

  for (genvar n = 0; n < 2; n++) begin : g_ways
    always_comb begin
      {below_base[n], offset_high[n]} = {1'b0, in_hdr.addr[45:22]} - {1'b0, snap_base[n]};
      power_ways[n] = (snap_ways[n] <= WAYS_16);
      three_ways[n] = (snap_ways[n] == WAYS_3) | (snap_ways[n] == WAYS_6) | (snap_ways[n] == WAYS_12);
      usable[n] = snap_enable[n] & (power_ways[n] | three_ways[n]) & (snap_gran[n] != 3'd7) & !below_base[n];
      if (power_ways[n]) begin
        way_width[n] = snap_ways[n][2:0];
      end else if (three_ways[n]) begin
        way_width[n] = {1'b0, snap_ways[n][1:0]};
      end else begin
        way_width[n] = 3'd0;
      end
      chunk_shift[n] = 4'(snap_gran[n]) + 4'(way_width[n]);
    end
  end

  // D2 registers
  logic             d2_valid;
  logic [3:0]       d2_cause;
  request_t         d2_request;
  logic [21:0]      d2_address_low;
  logic [1:0][23:0] d2_offset_high;
  logic [1:0]       d2_usable;
  logic [1:0][23:0] d2_size;
  logic [1:0][14:0] d2_skip;
  logic [1:0][2:0]  d2_gran;
  logic [1:0]       d2_three_ways;
  logic [1:0][2:0]  d2_way_width;
  logic [1:0][3:0]  d2_chunk_shift;
  logic [1:0][3:0]  d2_position;
  logic [14:0]      d2_part_base;
  logic [15:0]      d2_part_size;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    d2_cause <= in_refused ? in_cause : CAUSE_NONE;
    d2_request.slot <= in_slot;
    d2_request.tag <= in_hdr.tag;
    d2_request.ld <= in_hdr.ld;
    d2_request.opcode <= in_hdr.opcode;
    d2_request.write <= in_hdr.write;
    d2_request.meta_field <= in_hdr.meta_field;
    d2_request.meta_value <= in_hdr.meta_value;
    d2_address_low <= in_hdr.addr[21:0];
    d2_offset_high <= offset_high;
    d2_usable <= usable;
    d2_three_ways <= three_ways;
    d2_way_width <= way_width;
    d2_chunk_shift <= chunk_shift;
    d2_size <= snap_size;
    d2_skip <= snap_skip;
    d2_gran <= snap_gran;
    d2_position <= snap_position;
    d2_part_base <= snap_part_base;
    d2_part_size <= snap_part_size;
  end

  // D3: range match and decoder select
  logic [1:0]      match;
  logic            second;
  logic            miss;
  logic [1:0][3:0] way_window;
  logic [1:0][3:0] way_low;
  logic [15:0]     skip_total;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      match[n] = d2_usable[n] & (d2_offset_high[n] < d2_size[n]);
      way_window[n] = 4'(d2_address_low >> (5'(d2_gran[n]) + 5'd2));
      way_low[n] = way_window[n] & ~(4'hf << d2_way_width[n]);
    end
    second = !match[0];
    miss = !match[0] & !match[1];
    skip_total = 16'(d2_skip[0]) + 16'(d2_skip[1]);
  end

  // D3: decoder 0 size over its ways, for the start of decoder 1
  logic [23:0] size_shifted;
  logic [23:0] size_held;
  logic [23:0] size_quotient;

  assign size_shifted = d2_size[0] >> d2_way_width[0];

  mld_div3 #(
    .WIDTH        (24),
    .FIRST_LEVELS (2)
  ) u_size_div3 (
    .clk       (core_clk),
    .dividend  (size_shifted),
    .held      (size_held),
    .quotient  (size_quotient),
    .remainder ()
  );

  // D3 registers
  logic        d3_valid;
  logic [3:0]  d3_cause;
  request_t    d3_request;
  logic [21:0] d3_address_low;
  logic [23:0] d3_offset_high;
  logic [3:0]  d3_chunk_shift;
  logic        d3_three_ways;
  logic [1:0]  d3_way_width;
  logic [2:0]  d3_gran;
  logic [3:0]  d3_position;
  logic [3:0]  d3_way_low;
  logic        d3_second;
  logic        d3_size_three_ways;
  logic [15:0] d3_skip;
  logic [14:0] d3_part_base;
  logic [15:0] d3_part_size;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (d2_cause != CAUSE_NONE) begin
      d3_cause <= d2_cause;
    end else if (miss) begin
      d3_cause <= CAUSE_DECODE_MISS;
    end else begin
      d3_cause <= CAUSE_NONE;
    end
    d3_request <= d2_request;
    d3_address_low <= d2_address_low;
    d3_offset_high <= d2_offset_high[second];
    d3_chunk_shift <= d2_chunk_shift[second];
    d3_three_ways <= d2_three_ways[second];
    d3_way_width <= 2'(d2_way_width[second]);
    d3_gran <= d2_gran[second];
    d3_position <= d2_position[second];
    d3_way_low <= way_low[second];
    d3_second <= second;
    d3_size_three_ways <= d2_three_ways[0];
    d3_skip <= second ? skip_total : 16'(d2_skip[0]);
    d3_part_base <= d2_part_base;
    d3_part_size <= d2_part_size;
  end

  // D4: chunk and first half of its divide
  logic [43:0] chunk;
  logic [43:0] chunk_held;
  logic [43:0] chunk_quotient;
  logic [1:0]  chunk_remainder;

  assign chunk = {d3_offset_high, d3_address_low[21:2]} >> d3_chunk_shift;

  mld_div3 #(
    .WIDTH        (44),
    .FIRST_LEVELS (3)
  ) u_chunk_div3 (
    .clk       (core_clk),
    .dividend  (chunk),
    .held      (chunk_held),
    .quotient  (chunk_quotient),
    .remainder (chunk_remainder)
  );

  // D4: decoder 0 extent for a decoder 1 hit
  logic [23:0] size_ways;

  assign size_ways = d3_size_three_ways ? size_quotient : size_held;

  // D4 registers
  logic        d4_valid;
  logic [3:0]  d4_cause;
  request_t    d4_request;
  logic [7:0]  d4_address_low;
  logic        d4_three_ways;
  logic [1:0]  d4_way_width;
  logic [2:0]  d4_gran;
  logic [3:0]  d4_position;
  logic [3:0]  d4_way_low;
  logic [15:0] d4_skip;
  logic [23:0] d4_extent;
  logic [14:0] d4_part_base;
  logic [15:0] d4_part_size;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      d4_valid <= 1'b0;
    end else begin
      d4_valid <= d3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    d4_cause <= d3_cause;
    d4_request <= d3_request;
    d4_address_low <= d3_address_low[7:0];
    d4_three_ways <= d3_three_ways;
    d4_way_width <= d3_way_width;
    d4_gran <= d3_gran;
    d4_position <= d3_position;
    d4_way_low <= d3_way_low;
    d4_skip <= d3_skip;
    d4_extent <= d3_second ? size_ways : 24'd0;
    d4_part_base <= d3_part_base;
    d4_part_size <= d3_part_size;
  end

  // D5: way check
  logic [3:0] way;

  always_comb begin
    if (d4_three_ways) begin
      way = d4_way_low | (4'(chunk_remainder) << d4_way_width);
    end else begin
      way = d4_way_low;
    end
  end

  // D5: stripped offset
  // The offset is below 2^52 bytes, so the shift to 46 bits drops only zeros.
  logic [43:0] stripped;
  logic [45:0] stripped_offset;
  logic [7:0]  line_mask;

  always_comb begin
    stripped = d4_three_ways ? chunk_quotient : chunk_held;
    line_mask = ~(8'hff << (4'(d4_gran) + 4'd2));
    stripped_offset = ({stripped, 2'b00} << d4_gran) | 46'(d4_address_low & line_mask);
  end

  // D5 registers
  logic        d5_valid;
  logic [3:0]  d5_cause;
  request_t    d5_request;
  logic [45:0] d5_offset;
  logic [24:0] d5_start;
  logic [14:0] d5_part_base;
  logic [15:0] d5_part_size;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      d5_valid <= 1'b0;
    end else begin
      d5_valid <= d4_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((d4_cause == CAUSE_NONE) && (way != d4_position)) begin
      d5_cause <= CAUSE_WAY;
    end else begin
      d5_cause <= d4_cause;
    end
    d5_request <= d4_request;
    d5_offset <= stripped_offset;
    d5_start <= 25'(d4_skip) + 25'(d4_extent);
    d5_part_base <= d4_part_base;
    d5_part_size <= d4_part_size;
  end

  // D6: LD address
  logic        d6_valid;
  logic [3:0]  d6_cause;
  request_t    d6_request;
  logic [25:0] d6_ld_high;
  logic [21:0] d6_ld_low;
  logic [14:0] d6_part_base;
  logic [15:0] d6_part_size;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      d6_valid <= 1'b0;
    end else begin
      d6_valid <= d5_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    d6_cause <= d5_cause;
    d6_request <= d5_request;
    d6_ld_high <= 26'(d5_start) + 26'(d5_offset[45:22]);
    d6_ld_low <= d5_offset[21:0];
    d6_part_base <= d5_part_base;
    d6_part_size <= d5_part_size;
  end

  // D7: DPA and bounds
  logic [26:0] dpa_high;
  logic        out_of_bounds;

  always_comb begin
    dpa_high = 27'(d6_ld_high) + 27'(d6_part_base);
    out_of_bounds = (d6_ld_high >= 26'(d6_part_size)) | (dpa_high[26:15] != 12'd0);
  end

  // D7: live LD state
  logic live_enable;
  logic live_reset;

  always_comb begin
    live_enable = 1'b0;
    live_reset = 1'b0;
    for (int l = 0; l < NUM_LDS; l++) begin
      if (d6_request.ld == LD_W'(l)) begin
        live_enable = ld_enable[l];
        live_reset = ld_in_reset[l];
      end
    end
  end

  // D7: lowest cause that holds
  logic [3:0] cause;

  always_comb begin
    if (d6_cause == CAUSE_LD_RANGE) begin
      cause = CAUSE_LD_RANGE;
    end else if ((d6_cause == CAUSE_LD_DISABLED) || !live_enable) begin
      cause = CAUSE_LD_DISABLED;
    end else if ((d6_cause == CAUSE_LD_RESET) || live_reset) begin
      cause = CAUSE_LD_RESET;
    end else if (d6_cause != CAUSE_NONE) begin
      cause = d6_cause;
    end else if (out_of_bounds) begin
      cause = CAUSE_BOUNDS;
    end else begin
      cause = CAUSE_NONE;
    end
  end

  // D7 registers
  // A refused request keeps whatever DPA was computed, because Q8 never uses it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= d6_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    out_refused <= (cause != CAUSE_NONE);
    out_cause <= cause;
    out_slot <= d6_request.slot;
    out_channel <= d6_ld_low[3:2];
    out_hdr.dpa_high <= {dpa_high[14:0], d6_ld_low[21:4]};
    out_hdr.dpa_low <= d6_ld_low[1:0];
    out_hdr.tag <= d6_request.tag;
    out_hdr.ld <= d6_request.ld;
    out_hdr.opcode <= d6_request.opcode;
    out_hdr.write <= d6_request.write;
    out_hdr.meta_field <= d6_request.meta_field;
    out_hdr.meta_value <= d6_request.meta_value;
  end

endmodule
