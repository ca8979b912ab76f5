// Access and read capture around one two-port queue macro.
module sfb_level_queue #(
  parameter bit LEAF = 1'b0          // two leaf FIFOs instead of index-addressed regions
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  input  logic        wr_en,
  input  logic        wr_unit,       // leaf FIFO
  input  logic [7:0]  wr_addr,       // level kind
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic        rd_unit,       // leaf FIFO
  input  logic [7:0]  rd_addr,       // level kind
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic        clear_early,   // leaf pointers to zero in the next cycle
  output logic [15:0] level,         // leaf occupancy, 8 bits a FIFO

  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        write_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        read_q;
  logic [7:0]  read_addr_q;
  logic        read_pending;
  logic [31:0] read_word;
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic        write_clk;
  logic        read_clk;
  logic        capture_clk;

  // ADDRESSING
  generate
    if (LEAF) begin : g_leaf
      logic [7:0] write_ptr [2];
      logic [7:0] read_ptr [2];
      logic       read_step;            // read pointer moves one cycle after its read
      logic       read_step_unit;
      logic [7:0] read_next [2];
      logic       clear;

      // The MBIST clear is registered beside each macro. The keep stops
      // synthesis from merging the four leaf copies into one far-reaching flop.
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          clear <= 1'b0;
        end else begin
          clear <= clear_early;
        end
      end

      // A read request comes from ingress late in the cycle, so the read
      // pointer steps one cycle after the access and the step still in
      // flight is added back for the address and the occupancy.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_step <= 1'b0;
          read_step_unit <= 1'b0;
        end else if (clear) begin
          read_step <= 1'b0;
        end else begin
          read_step <= rd_en;
          read_step_unit <= rd_unit;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_ptr[0] <= '0;
          write_ptr[1] <= '0;
          read_ptr[0] <= '0;
          read_ptr[1] <= '0;
        end else if (clear) begin
          write_ptr[0] <= '0;
          write_ptr[1] <= '0;
          read_ptr[0] <= '0;
          read_ptr[1] <= '0;
        end else begin
          if (wr_en) begin
            write_ptr[wr_unit] <= write_ptr[wr_unit] + 8'd1;
          end
          if (read_step) begin
            read_ptr[read_step_unit] <= read_ptr[read_step_unit] + 8'd1;
          end
        end
      end

      always_comb begin
        for (int unit = 0; unit < 2; unit++) begin
          read_next[unit] = read_ptr[unit] + 8'(read_step && (read_step_unit == 1'(unit)));
        end
      end

      // The occupancy counts a write from the cycle of its request.
      assign write_addr = {wr_unit, write_ptr[wr_unit][6:0]};
      assign read_addr = {rd_unit, read_next[rd_unit][6:0]};
      assign level[7:0] = write_ptr[0] + 8'(wr_en && !wr_unit) - read_next[0];
      assign level[15:8] = write_ptr[1] + 8'(wr_en && wr_unit) - read_next[1];
    end else begin : g_level
      assign write_addr = wr_addr;
      assign read_addr = rd_addr;
      assign level = '0;
    end
  endgenerate

  // MACRO INPUT REGISTERS
  sfb_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_scan_en),
    .gclk        (write_clk)
  );

  sfb_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (test_scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      read_pending <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      write_q <= wr_en;
      read_q <= rd_en;
      read_pending <= read_q;
      rd_valid <= read_pending;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      write_addr_q <= write_addr;
      write_data_q <= wr_data;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q <= '0;
    end else begin
      read_addr_q <= read_addr;
    end
  end

  // MACRO
  sfb_sram_2p u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_en       (write_q),
    .a_we       (1'b1),
    .a_addr     (write_addr_q),
    .a_wdata    (write_data_q),
    .a_rdata    (),
    .b_en       (read_q),
    .b_we       (1'b0),
    .b_addr     (read_addr_q),
    .b_wdata    (32'd0),
    .b_rdata    (read_word),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // READ CAPTURE
  // B_DOUT goes straight into this register because the macro leaves little
  // of the period after its access time.
  sfb_clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= read_word;
    end
  end

  // ASSERTIONS
  // The macro has no conflict handling between its ports.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_q && read_q && (write_addr_q == read_addr_q)));
    end
  end

endmodule
