// Pass sequencer
module msu_sequencer
  import msu_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset_n,
  input  logic                    start_toggle,
  input  logic [31:0]             iterations,
  input  logic [31:0]             interval,
  input  logic                    setup_idle,
  input  logic                    checkpoint_free,
  input  logic                    convert_done,
  output logic [CONTROL_BITS-1:0] control,
  output logic                    digit_from_head,
  output logic                    digit_from_top,
  output logic                    overflow_pass,
  output logic                    overflow_first,
  output logic                    overflow_final,
  output logic                    overflow_clear,
  output logic                    fill,
  output logic                    fill_last,
  output logic                    busy,
  output logic                    stalled,
  output logic [31:0]             completed,
  output logic                    done_toggle
);

  typedef enum logic [3:0] {
    MODE_IDLE,
    MODE_PENDING,
    MODE_LOAD,
    MODE_HEAD,
    MODE_STALL,
    MODE_BOUNDARY,
    MODE_SQUARE,
    MODE_DRAIN,
    MODE_FINISH
  } mode_t;

  localparam int CYCLE_BITS = 7;
  localparam logic [CYCLE_BITS-1:0] LAST_PASS_CYCLE = CYCLE_BITS'(2 * COEFFS - 1);
  localparam logic [CYCLE_BITS-1:0] LAST_FILL_CYCLE = CYCLE_BITS'(2 * COEFFS - 3);
  localparam logic [CYCLE_BITS-1:0] FINAL_PRODUCT_CYCLE = CYCLE_BITS'(2 * COEFFS);
  localparam logic [CYCLE_BITS-1:0] FINAL_FOLD_CYCLE = CYCLE_BITS'(2 * COEFFS + 1);
  localparam logic [CYCLE_BITS-1:0] CONVERT_CYCLE = CYCLE_BITS'(2 * COEFFS + 2);

  // The sequencer state runs one cycle ahead of the tiles: mode and cycle
  // name the step that the tiles carry out in the next core cycle.
  mode_t                   mode;
  mode_t                   mode_next;
  logic [CYCLE_BITS-1:0]   cycle;
  logic [CYCLE_BITS-1:0]   cycle_next;
  logic                    capture;
  logic                    capture_next;
  logic                    drain;
  logic                    drain_next;
  logic                    decide;
  logic                    last;
  logic                    interval_due;
  logic                    start_seen;
  logic                    start_event;
  logic                    run_start;
  logic                    run_end;
  logic                    count;
  logic [31:0]             remaining;
  logic [31:0]             interval_count;

  logic counter_clk;
  logic completed_clk;

  // detect START from the AXI clock domain, ignored while busy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_toggle;
    end
  end

  assign start_event = start_toggle ^ start_seen;
  assign run_start = start_event && mode == MODE_IDLE;
  assign run_end = convert_done && mode == MODE_FINISH;

  // checkpoint due after this squaring, and the end of the run
  assign last = mode == MODE_HEAD ? remaining == '0 : remaining == 32'd1;
  assign interval_due = mode == MODE_SQUARE && interval_count == 32'd1;

  always_comb begin
    mode_next = mode;
    cycle_next = cycle;
    capture_next = capture;
    drain_next = drain;
    decide = 1'b0;

    case (mode)
      MODE_IDLE: begin
        if (start_event) begin
          mode_next = MODE_PENDING;
        end
      end
      MODE_PENDING: begin
        if (setup_idle) begin
          mode_next = MODE_LOAD;
        end
      end
      MODE_LOAD: begin
        mode_next = MODE_HEAD;
      end
      MODE_HEAD: begin
        decide = 1'b1;
      end
      MODE_STALL: begin
        if (checkpoint_free) begin
          mode_next = MODE_BOUNDARY;
        end
      end
      MODE_BOUNDARY: begin
        mode_next = drain ? MODE_DRAIN : MODE_SQUARE;
        cycle_next = '0;
      end
      MODE_SQUARE: begin
        if (cycle == CONVERT_CYCLE) begin
          decide = 1'b1;
        end else begin
          cycle_next = cycle + 1'b1;
        end
      end
      MODE_DRAIN: begin
        if (cycle == LAST_PASS_CYCLE) begin
          mode_next = MODE_FINISH;
        end else begin
          cycle_next = cycle + 1'b1;
        end
      end
      MODE_FINISH: begin
        if (convert_done) begin
          mode_next = MODE_IDLE;
        end
      end
      default: begin
        mode_next = MODE_IDLE;
      end
    endcase

    // stall before B while the checkpoint register is taken
    if (decide) begin
      capture_next = last || interval_due;
      drain_next = last;
      mode_next = capture_next && !checkpoint_free ? MODE_STALL : MODE_BOUNDARY;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode <= MODE_IDLE;
      cycle <= '0;
      capture <= 1'b0;
      drain <= 1'b0;
      busy <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      mode <= mode_next;
      cycle <= cycle_next;
      capture <= capture_next;
      drain <= drain_next;
      if (run_start) begin
        busy <= 1'b1;
      end else if (run_end) begin
        busy <= 1'b0;
        done_toggle <= !done_toggle;
      end
    end
  end

  assign stalled = mode == MODE_STALL;

  // run counters, loaded at START and stepped at the end of each squaring
  assign count = decide && mode == MODE_SQUARE;

  msu_clock_gate u_counter_gate (
    .clk(clk),
    .enable(run_start | count),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (run_start) begin
      remaining <= iterations;
      interval_count <= interval;
    end else begin
      remaining <= remaining - 1'b1;
      if (interval_count <= 32'd1) begin
        interval_count <= interval;
      end else begin
        interval_count <= interval_count - 1'b1;
      end
    end
  end

  msu_clock_gate u_completed_gate (
    .clk(clk),
    .enable(run_start | count | !reset_n),
    .test_enable(scan_en),
    .gated_clk(completed_clk)
  );

  always_ff @(posedge completed_clk) begin
    if (!reset_n || run_start) begin
      completed <= '0;
    end else begin
      completed <= completed + 1'b1;
    end
  end

  // pass control for the step after next, as every tile registers it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control <= '0;
    end else begin
      control <= '0;
      case (mode_next)
        MODE_LOAD: begin
          control[CTRL_OPERAND_LOAD] <= 1'b1;
        end
        MODE_BOUNDARY: begin
          control[CTRL_DIGIT_LOAD] <= 1'b1;
          control[CTRL_SHIFT] <= 1'b1;
        end
        MODE_SQUARE: begin
          if (cycle_next == CONVERT_CYCLE) begin
            control[CTRL_OPERAND_LOAD] <= 1'b1;
            control[CTRL_CONVERT] <= 1'b1;
          end else if (cycle_next == FINAL_FOLD_CYCLE) begin
            control[CTRL_ACCUMULATE] <= 1'b1;
            control[CTRL_OVERFLOW_LOAD] <= 1'b1;
          end else if (!cycle_next[0]) begin
            control[CTRL_PRODUCT] <= 1'b1;
            control[CTRL_OVERFLOW_LOAD] <= 1'b1;
          end else begin
            control[CTRL_ACCUMULATE] <= 1'b1;
            control[CTRL_FIRST] <= cycle_next == CYCLE_BITS'(1);
            control[CTRL_DIGIT_LOAD] <= 1'b1;
            control[CTRL_SHIFT] <= 1'b1;
          end
        end
        MODE_DRAIN: begin
          control[CTRL_SHIFT] <= cycle_next[0];
        end
        default: begin
        end
      endcase
    end
  end

  // actions of the top in the step that the tiles carry out next
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      digit_from_head <= 1'b0;
      digit_from_top <= 1'b0;
      overflow_pass <= 1'b0;
      overflow_first <= 1'b0;
      overflow_final <= 1'b0;
      overflow_clear <= 1'b0;
      fill <= 1'b0;
      fill_last <= 1'b0;
    end else begin
      digit_from_head <= mode == MODE_HEAD || ((mode == MODE_SQUARE || mode == MODE_DRAIN) && !cycle[0] && cycle <= LAST_PASS_CYCLE);
      digit_from_top <= mode == MODE_SQUARE && cycle == CONVERT_CYCLE;
      overflow_pass <= mode == MODE_SQUARE && cycle[0] && cycle <= LAST_PASS_CYCLE;
      overflow_first <= mode == MODE_SQUARE && cycle == CYCLE_BITS'(1);
      overflow_final <= mode == MODE_SQUARE && cycle == FINAL_PRODUCT_CYCLE;
      overflow_clear <= mode == MODE_LOAD || (mode == MODE_SQUARE && cycle == CONVERT_CYCLE);
      fill <= capture && (mode == MODE_BOUNDARY || ((mode == MODE_SQUARE || mode == MODE_DRAIN) && cycle[0] && cycle <= LAST_FILL_CYCLE));
      fill_last <= capture && (mode == MODE_SQUARE || mode == MODE_DRAIN) && cycle == LAST_FILL_CYCLE;
    end
  end

endmodule
