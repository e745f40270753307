// Response crossbar and vertex output. Each lane is an AND-OR over the eight
// banks' records, selected by the delayed read request, and lands in the vertex
// output register. Beats that arrive while the port is stalled go to a skid
// buffer behind it. A beat whose two vertices come from one bank arrives in two
// halves and is assembled in whichever entry holds it.
module response_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0][255:0] read_data,
  input  logic              slot_start,
  input  logic              slot_end,
  input  logic              slot_last,
  input  logic [1:0]        slot_load,
  input  logic [1:0]        slot_keep,
  input  logic [1:0][7:0]   slot_select,
  input  logic [15:0]       slot_tag,
  output logic [2:0]        beats_held,

  output logic              vertex_valid,
  input  logic              vertex_ready,
  output logic [511:0]      vertex_data,
  output logic [1:0]        vertex_keep,
  output logic [15:0]       vertex_tag,
  output logic              vertex_last
);

  typedef struct packed {
    logic [1:0][255:0] data;
    logic [1:0]        keep;
    logic [15:0]       tag;
    logic              last;
    logic              complete;
  } beat_t;

  // Output register
  logic              out_busy;
  logic              out_complete;
  logic [1:0][255:0] out_data;
  logic [1:0]        out_keep;
  logic [15:0]       out_tag;
  logic              out_last;

  // Skid buffer
  beat_t [3:0]       skid;
  logic [2:0]        skid_head;
  logic [2:0]        skid_tail;

  logic [1:0][255:0] lane_data;
  logic              arrive;
  logic              can_drain;
  logic              drain;
  logic              skid_empty;
  logic              refill_stall;
  logic              refill_drain;
  logic              refill;
  logic              to_out_stall;
  logic              to_out_drain;
  logic              to_out;
  logic              to_skid_stall;
  logic              to_skid_drain;
  logic              to_skid;
  logic [1:0]        take_lane_stall;
  logic [1:0]        take_lane_drain;
  logic [1:0]        take_lane;
  logic              take_front_stall;
  logic              take_front_drain;
  logic              take_front;
  logic [1:0]        skid_write;
  logic [2:0]        beats_arrived;
  beat_t             skid_front;

  // Lane trees
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_data[lane] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        lane_data[lane] = lane_data[lane] | (read_data[bank] & {256{slot_select[lane][bank]}});
      end
    end
  end

  // Where the arriving slot goes
  // The second half of a split beat always joins the newest entry, since the
  // sequencer sends it in the cycle after the first half.
  assign arrive = |slot_load;
  assign skid_empty = skid_head == skid_tail;
  assign skid_front = skid[skid_head[1:0]];

  // Each move is worked out from registers for a stalled port and for a
  // drained one, and vertex_ready chooses between the two at the last gate.
  // The port comes from the south edge late in the cycle and steers every
  // enable of the output register.
  assign can_drain = out_complete & rst_n;
  assign refill_stall = ~out_busy & ~skid_empty & skid_front.complete;
  assign refill_drain = ~skid_empty & skid_front.complete;
  assign to_out_stall = arrive & skid_empty & (~out_busy | ~slot_start);
  assign to_out_drain = arrive & skid_empty;
  assign to_skid_stall = arrive & ~skid_empty | arrive & slot_start & out_busy;
  assign to_skid_drain = arrive & ~skid_empty;
  assign take_lane_stall = {2{to_out_stall}} & slot_load;
  assign take_lane_drain = {2{to_out_drain}} & slot_load;
  assign take_front_stall = ~to_out_stall & refill_stall;
  assign take_front_drain = ~to_out_drain & refill_drain;

  assign drain = can_drain & vertex_ready;
  assign refill = drain ? refill_drain : refill_stall;
  assign to_out = drain ? to_out_drain : to_out_stall;
  assign to_skid = drain ? to_skid_drain : to_skid_stall;
  assign take_lane = drain ? take_lane_drain : take_lane_stall;
  assign take_front = drain ? take_front_drain : take_front_stall;

  // Every arriving slot is also written into the skid entry that would take
  // it, which is free when the slot goes to the output register instead. The
  // entry enables then wait for no vertex_ready.
  assign skid_write = (slot_start | skid_empty) ? skid_tail[1:0] : skid_tail[1:0] - 2'd1;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
      out_complete <= 1'b0;
      out_keep <= '0;
      out_last <= 1'b0;
    end else if (to_out) begin
      out_busy <= 1'b1;
      out_complete <= slot_end;
      out_last <= slot_last;
      for (int lane = 0; lane < 2; lane++) begin
        if (slot_load[lane]) begin
          out_keep[lane] <= slot_keep[lane];
        end
      end
    end else if (refill) begin
      out_busy <= 1'b1;
      out_complete <= 1'b1;
      out_keep <= skid_front.keep;
      out_last <= skid_front.last;
    end else if (drain) begin
      out_busy <= 1'b0;
      out_complete <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (to_out) begin
      out_tag <= slot_tag;
    end else if (refill) begin
      out_tag <= skid_front.tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (take_lane[lane]) begin
        out_data[lane] <= lane_data[lane];
      end else if (take_front) begin
        out_data[lane] <= skid_front.data[lane];
      end
    end
  end

  assign vertex_valid = out_complete & rst_n;
  assign vertex_data = out_data;
  assign vertex_keep = out_keep;
  assign vertex_tag = out_tag;
  assign vertex_last = out_last;

  // Skid buffer, a clock gate for each lane of each entry
  for (genvar entry = 0; entry < 4; entry++) begin : g_skid
    logic              written;
    logic              entry_clk;
    logic [1:0][255:0] data;
    logic [1:0]        keep;
    logic [15:0]       tag;
    logic              last;
    logic              complete;

    assign written = arrive && skid_write == entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (written),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= slot_tag;
      last <= slot_last;
      complete <= slot_end;
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic         lane_clk;
      logic [255:0] record;
      logic         used;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (written && slot_load[lane]),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        record <= lane_data[lane];
        used <= slot_keep[lane];
      end

      assign data[lane] = record;
      assign keep[lane] = used;
    end

    assign skid[entry] = '{data: data, keep: keep, tag: tag, last: last, complete: complete};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
    end else begin
      if (to_skid && slot_start) begin
        skid_tail <= skid_tail + 3'd1;
      end
      if (refill) begin
        skid_head <= skid_head + 3'd1;
      end
    end
  end

  // Beats held here, counted by the sequencer against its reads in flight
  assign beats_arrived = beats_held + {2'd0, arrive & slot_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_held <= '0;
    end else if (drain) begin
      beats_held <= beats_arrived - 3'd1;
    end else begin
      beats_held <= beats_arrived;
    end
  end

endmodule
