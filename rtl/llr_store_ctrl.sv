// ----------------------------------------------------------------------
// llr_store_ctrl.sv    Bank interleave, write buffer and store registers
// ----------------------------------------------------------------------

module llr_store_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write from the ingress
  input  logic         write_valid,
  input  logic [8:0]   write_addr,
  input  logic [255:0] write_data,

  // Read from the replay reader
  input  logic         read_request,
  input  logic [8:0]   read_addr,
  output logic         read_grant,

  // Words written to the banks so far, modulo 1024
  output logic [9:0]   written_addr,

  // Store banks
  output logic [7:0]   st_addr_0,
  output logic         st_ce_0,
  output logic         st_we_0,
  output logic [7:0]   st_addr_1,
  output logic         st_ce_1,
  output logic         st_we_1,
  output logic [255:0] st_wdata
);

  // ======================================================================
  // Write buffer
  // ======================================================================
  // Two entries, oldest first. The incoming word bypasses an empty buffer.

  logic [1:0]   buffer_count;
  logic         buffer_head;
  logic [17:0]  entry_addr_flat;
  logic [511:0] entry_data_flat;
  logic [1:0]   entry_load;
  logic [1:0]   entry_clk;

  logic         pending_valid;
  logic [8:0]   pending_addr;
  logic [255:0] pending_data;
  logic         bank_conflict;
  logic         buffer_full;
  logic         write_now;
  logic         push;
  logic         pop;
  logic         push_index;

  assign buffer_full   = (buffer_count == 2'd2);
  assign pending_valid = (buffer_count != 2'd0) || write_valid;

  logic [8:0]   head_addr;
  logic [255:0] head_data;

  assign head_addr    = buffer_head ? entry_addr_flat[17:9] : entry_addr_flat[8:0];
  assign head_data    = buffer_head ? entry_data_flat[511:256] : entry_data_flat[255:0];
  assign pending_addr = (buffer_count == 2'd0) ? write_addr : head_addr;
  assign pending_data = (buffer_count == 2'd0) ? write_data : head_data;

  // Bank rule: the read goes first unless the buffer is full
  assign bank_conflict = read_request && pending_valid && (read_addr[0] == pending_addr[0]);
  assign write_now     = pending_valid && !(bank_conflict && !buffer_full);
  assign read_grant    = read_request && !(bank_conflict && write_now);

  assign pop        = write_now && (buffer_count != 2'd0);
  assign push       = write_valid && !(write_now && (buffer_count == 2'd0));
  assign push_index = buffer_head ^ buffer_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_head  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};
      buffer_head  <= buffer_head ^ pop;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_load[e] = push && (push_index == e[0]);

    llr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [8:0]   addr;
    logic [255:0] data;

    always_ff @(posedge entry_clk[e]) begin
      addr <= write_addr;
      data <= write_data;
    end

    assign entry_addr_flat[e*9 +: 9]     = addr;
    assign entry_data_flat[e*256 +: 256] = data;
  end

  // ======================================================================
  // Store registers
  // ======================================================================

  logic write_bank_0;
  logic write_bank_1;
  logic read_bank_0;
  logic read_bank_1;

  assign write_bank_0 = write_now && !pending_addr[0];
  assign write_bank_1 = write_now && pending_addr[0];
  assign read_bank_0  = read_grant && !read_addr[0];
  assign read_bank_1  = read_grant && read_addr[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ce_0 <= 1'b0;
      st_we_0 <= 1'b0;
      st_ce_1 <= 1'b0;
      st_we_1 <= 1'b0;
    end else begin
      st_ce_0 <= write_bank_0 || read_bank_0;
      st_we_0 <= write_bank_0;
      st_ce_1 <= write_bank_1 || read_bank_1;
      st_we_1 <= write_bank_1;
    end
  end

  always_ff @(posedge clk) begin
    st_addr_0 <= write_bank_0 ? pending_addr[8:1] : read_addr[8:1];
    st_addr_1 <= write_bank_1 ? pending_addr[8:1] : read_addr[8:1];
    st_wdata  <= pending_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_addr <= '0;
    end else if (write_now) begin
      written_addr <= written_addr + 10'd1;
    end
  end

  // ======================================================================
  // Assertions
  // ======================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_buffer_room: assert (!(write_valid && buffer_full && !write_now));
      one_bank_written: assert (!(st_we_0 && st_we_1));
    end
  end

endmodule
