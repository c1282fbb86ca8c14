module stream_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        wr_valid,
  output logic        wr_ready,
  output logic        full,
  input  logic        wr_abort,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_keep,
  input  logic        wr_last,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop,
  input  logic        flush,
  input  logic [2:0]  flush_room,
  output logic [2:0]  flush_count,
  output logic [55:0] flush_data,
  output logic        residue_ready,
  output logic        space
);

  // free words needed for a whole 64-word packet plus every word already on its way
  localparam int SPACE_THRESHOLD = 79;

  logic         accept;
  logic         ready_q;
  logic         packet_open;
  logic         drained;
  logic [2:0]   flush_take;
  logic         flush_any;
  logic [55:0]  flush_rest;
  logic [7:0]   used;
  logic [3:0]   byte_count;
  logic [3:0]   total_count;
  logic         emit;
  logic [119:0] shifted;
  logic [55:0]  merged;
  logic [55:0]  residue_next;
  logic [2:0]   residue_count;
  logic [55:0]  residue_data;
  logic [2:0]   commit_count;
  logic [55:0]  commit_data;
  logic [7:0]   write_ptr;
  logic [7:0]   write_ptr_next;
  logic [7:0]   commit_ptr;
  logic [7:0]   read_ptr;
  logic [7:0]   read_ptr_next;
  logic [7:0]   used_next;
  logic         pending_valid;
  logic [6:0]   pending_addr;
  logic [63:0]  pending_data;
  logic         read_issue;
  logic         read_inflight;
  logic         ram_ce;
  logic [6:0]   ram_addr;
  logic [63:0]  ram_rdata;
  logic         data_enable;
  logic         data_clk;

  // a word for this queue waits one cycle while the adapter flushes the residue
  assign wr_ready = ready_q & ~flush;
  assign accept = wr_valid & wr_ready;

  // ready_q is low in reset and its first cycle after, when dispatch cannot yet hold a word
  assign full = ~ready_q;

  // byte packing
  always_comb begin
    byte_count = '0;
    for (int j = 0; j < 8; j++) begin
      byte_count = byte_count + {3'd0, wr_keep[j]};
    end
  end

  assign total_count = {1'b0, residue_count} + byte_count;
  assign emit = total_count[3];
  assign shifted = {56'd0, wr_data} << {residue_count, 3'd0};

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      if (j < residue_count) begin
        merged[8*j +: 8] = residue_data[8*j +: 8];
      end else begin
        merged[8*j +: 8] = shifted[8*j +: 8];
      end
    end
  end

  assign residue_next = emit ? shifted[119:64] : merged;

  // residue flush, only with every committed word read and no packet in the queue
  assign drained = ~packet_open & ~wr_abort & ~head_valid & ~read_inflight & (read_ptr == commit_ptr);

  // Committed bytes that no committed word follows ask for a frame of their own, which the timeout
  // or the early end closes with them, so that they never wait for a packet that may not come.
  assign residue_ready = drained & (commit_count != 3'd0);

  always_comb begin
    flush_take = '0;
    if (flush && drained) begin
      flush_take = (flush_room < commit_count) ? flush_room : commit_count;
    end
  end

  assign flush_any = (flush_take != 3'd0);
  assign flush_rest = commit_data >> {flush_take, 3'd0};

  // pointers, commit and rollback
  assign write_ptr_next = write_ptr + {7'd0, accept & emit};
  assign read_ptr_next = read_ptr + {7'd0, read_issue};
  assign used_next = write_ptr_next - read_ptr_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      commit_ptr <= '0;
      residue_count <= '0;
      commit_count <= '0;
      pending_valid <= 1'b0;
      ready_q <= 1'b0;
      packet_open <= 1'b0;
      flush_count <= '0;
    end else begin
      if (wr_abort) begin
        write_ptr <= commit_ptr;
        residue_count <= commit_count;
      end else begin
        write_ptr <= write_ptr_next;
        if (accept) begin
          residue_count <= total_count[2:0];
        end else if (flush_any) begin
          residue_count <= commit_count - flush_take;
        end
      end
      if (accept && wr_last) begin
        commit_ptr <= write_ptr_next;
        commit_count <= total_count[2:0];
      end else if (flush_any) begin
        commit_count <= commit_count - flush_take;
      end
      if (wr_abort) begin
        packet_open <= 1'b0;
      end else if (accept) begin
        packet_open <= ~wr_last;
      end
      pending_valid <= accept & emit;
      ready_q <= ~used_next[7];
      flush_count <= flush_take;
    end
  end

  // space for the ingress scheduler, from stored words committed or not
  assign used = write_ptr - read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 1'b0;
    end else begin
      space <= (8'd128 - used) >= 8'(SPACE_THRESHOLD);
    end
  end

  // packing and head registers clocked only while the queue is active
  assign data_enable = accept | wr_abort | flush | read_inflight;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .test_en   (test_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (wr_abort) begin
      residue_data <= commit_data;
    end else if (accept) begin
      residue_data <= residue_next;
    end else if (flush_any) begin
      residue_data <= flush_rest;
    end
    if (accept && wr_last) begin
      commit_data <= residue_next;
    end else if (flush_any) begin
      commit_data <= flush_rest;
    end
    if (flush) begin
      flush_data <= commit_data;
    end
    if (accept && emit) begin
      pending_data <= {shifted[63:56], merged};
    end
    if (read_inflight) begin
      head_data <= ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && emit) begin
      pending_addr <= write_ptr[6:0];
    end
  end

  // memory port, the pending write ahead of the head prefetch
  assign read_issue = ~pending_valid & ~head_valid & ~read_inflight & (read_ptr != commit_ptr);
  assign ram_ce = pending_valid | read_issue;
  assign ram_addr = pending_valid ? pending_addr : read_ptr[6:0];

  sram_128x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (pending_valid),
    .addr  (ram_addr),
    .wdata (pending_data),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      read_inflight <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      read_ptr <= read_ptr_next;
      read_inflight <= read_issue;
      if (read_inflight) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
