// March C- controller for the twelve SRAM macros, run at speed on core_clk.
module sfb_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [11:0] fail,
  input  logic [11:0] bist_fail,     // from the collars, in MBIST_FAIL order
  output logic        hold_ready,
  output logic        clear_early,   // one cycle ahead of the queue clear
  output logic        bist_en,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_value,
  output logic        bist_clear
);

  localparam int GUARD_CYCLES = 16;   // sw_ready low before BIST_EN rises
  localparam int SETTLE_CYCLES = 4;   // around each BIST_EN edge
  localparam int TAIL_CYCLES = 8;     // last read compared in its collar
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    IDLE,
    GUARD,
    ENABLE,
    MARCH,
    TAIL,
    DISABLE
  } state_t;

  state_t      state;
  logic [4:0]  wait_count;
  logic [2:0]  element;
  logic [7:0]  step;
  logic        second_op;
  logic        wait_over;
  logic        descending;
  logic        two_ops;
  logic        op_write;
  logic        op_value;
  logic        first_value;
  logic        last_step;
  logic        last_op;

  // MARCH C- ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign op_write = (element == 3'd0) || second_op;
  assign first_value = (element == 3'd2) || (element == 3'd4);
  assign op_value = second_op ? ~first_value : first_value;
  assign last_step = step == 8'd255;
  assign last_op = second_op || !two_ops;

  assign wait_over = wait_count == 5'd0;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      step <= '0;
      second_op <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
      hold_ready <= 1'b0;
      clear_early <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      clear_early <= 1'b0;
      bist_clear <= 1'b0;
      case (state)
        GUARD: begin
          if (wait_over) begin
            state <= ENABLE;
            wait_count <= 5'(SETTLE_CYCLES - 1);
            bist_en <= 1'b1;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end
        ENABLE: begin
          if (wait_over) begin
            state <= MARCH;
            element <= '0;
            step <= '0;
            second_op <= 1'b0;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end
        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else if (!last_step) begin
            second_op <= 1'b0;
            step <= step + 8'd1;
          end else if (element != 3'(LAST_ELEMENT)) begin
            second_op <= 1'b0;
            step <= '0;
            element <= element + 3'd1;
          end else begin
            state <= TAIL;
            wait_count <= 5'(TAIL_CYCLES - 1);
          end
        end
        TAIL: begin
          if (wait_over) begin
            state <= DISABLE;
            wait_count <= 5'(SETTLE_CYCLES - 1);
            bist_en <= 1'b0;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end
        DISABLE: begin
          if (wait_over) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            pass <= bist_fail == 12'd0;
            fail <= bist_fail;
            hold_ready <= 1'b0;
          end else begin
            wait_count <= wait_count - 5'd1;
            clear_early <= wait_count == 5'd1;
          end
        end
        default: begin   // IDLE
          if (start) begin
            state <= GUARD;
            wait_count <= 5'(GUARD_CYCLES - 1);
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            fail <= '0;
            hold_ready <= 1'b1;
            bist_clear <= 1'b1;
          end
        end
      endcase
    end
  end

  // COMMAND BUS
  // The bus is registered here and again in every collar, so an access reaches
  // the macro pins two cycles after it is issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_value <= 1'b0;
    end else if (state == MARCH) begin
      bist_valid <= 1'b1;
      bist_write <= op_write;
      bist_addr <= descending ? ~step : step;
      bist_value <= op_value;
    end else begin
      bist_valid <= 1'b0;
    end
  end

endmodule
