module ingress_cdc (
  input  logic        ingress_clk,
  input  logic        ingress_rst,
  input  logic        ingress_quiesce,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [3:0]  s_axis_tdest,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic        crossing_open,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ingress_rst_in_core,
  input  logic        crossing_hold,
  input  logic        crossing_drop,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic [7:0]  word_keep,
  output logic        word_last,
  output logic [3:0]  word_dest,
  output logic        ingress_abort
);

  localparam int DEPTH = 8;
  // data, keep, last, dest and the flag of a packet's first beat
  localparam int WIDTH = 78;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    return value ^ (value >> 1) ^ (value >> 2) ^ (value >> 3);
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] entries;

  logic       ingress_clear;
  logic       open_q;
  logic       ready_q;
  logic [3:0] write_ptr;
  logic [3:0] write_ptr_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic       full_next;
  logic       accept;
  logic       push;
  logic       packet_open;
  logic       discard;
  logic [3:0] read_ptr;
  logic [3:0] read_ptr_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic       empty;
  logic       load;
  logic       ingress_rst_seen;
  logic       loaded;
  logic [7:0] loaded_keep;
  logic       word_first;
  logic       resync;
  logic       continues;
  logic       skip;

  assign ingress_clear = ingress_rst | ingress_quiesce;
  // tready drops in the first cycle of a reset or quiesce request, not one cycle later
  assign crossing_open = open_q & ~ingress_clear;
  assign s_axis_tready = ready_q & ~ingress_clear;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign push = accept & (~discard | s_axis_tlast);
  assign write_ptr_next = write_ptr + {3'd0, push};
  assign full_next = (to_gray(write_ptr_next) == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  sync_bit #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk (ingress_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // the core half drops what is written before the quiesce request by moving its read pointer
  always_ff @(posedge ingress_clk) begin
    if (ingress_rst) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= to_gray(write_ptr_next);
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (ingress_clear) begin
      open_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      open_q <= 1'b1;
      ready_q <= ~full_next;
    end
  end

  // the open-packet flag survives a core reset, so the rest of a cut packet is discarded
  always_ff @(posedge ingress_clk) begin
    if (ingress_rst) begin
      packet_open <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (accept) begin
        packet_open <= ~s_axis_tlast;
      end
      if (accept && s_axis_tlast) begin
        discard <= 1'b0;
      end else if (ingress_quiesce && packet_open) begin
        discard <= 1'b1;
      end
    end
  end

  // The last beat of a discarded packet is written as the drop marker (keep 0). Each entry also
  // records whether its beat began a packet, for the core half after a core reset.
  always_ff @(posedge ingress_clk) begin
    if (push) begin
      entries[write_ptr[2:0]] <= {~packet_open, s_axis_tdata, discard ? 8'h00 : s_axis_tkeep, s_axis_tlast,
                                  s_axis_tdest};
    end
  end

  sync_bit #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign empty = (read_gray == write_gray_sync);
  assign load = ~crossing_hold & ~empty & (~loaded | word_ready | skip);
  assign read_ptr_next = read_ptr + 4'd1;

  always_ff @(posedge core_clk) begin
    if (crossing_drop) begin
      read_ptr <= from_gray(write_gray_sync);
      read_gray <= write_gray_sync;
    end else if (load) begin
      read_ptr <= read_ptr_next;
      read_gray <= to_gray(read_ptr_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (crossing_hold) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end else if (word_ready || skip) begin
      loaded <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      {word_first, word_data, loaded_keep, word_last, word_dest} <= entries[read_ptr[2:0]];
    end
  end

  // After a core reset, words are delivered only from a packet whose first beat comes after it. The
  // ingress half may have accepted the rest of a cut packet as ordinary beats, at the first edges of
  // a clock that stopped before the quiesce request reached it. Those words are dropped here, and a
  // last one goes on as the drop marker (keep 0), so that dispatch counts the cut packet once.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      resync <= 1'b1;
    end else if (loaded && word_ready && (word_first || word_last)) begin
      resync <= 1'b0;
    end
  end

  assign continues = resync & ~word_first;
  assign skip = loaded & continues & ~word_last;
  assign word_valid = loaded & ~skip;
  assign word_keep = continues ? 8'h00 : loaded_keep;

  // abort pulse at the start of an ingress reset
  always_ff @(posedge core_clk) begin
    ingress_rst_seen <= ingress_rst_in_core;
    if (core_rst) begin
      ingress_abort <= 1'b0;
    end else begin
      ingress_abort <= ingress_rst_in_core & ~ingress_rst_seen;
    end
  end

endmodule
