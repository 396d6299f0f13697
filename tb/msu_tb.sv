// Matsumoto-MSU unit testbench
`timescale 1ns/1ps

module msu_tb;

  typedef logic [2111:0] wide_t;

  localparam int COEFFS = 48;
  localparam int DIGIT = 22;
  localparam int TABLE_ENTRIES = 26;
  localparam int WORDS = 34;
  localparam int RESULT_BITS = 1057;
  localparam int DRIVE_PS = 20;
  localparam int LEAD_PS = 10;
  localparam int RESET_INPUT_PS = 495;

  // register map
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_CONFIG = 13'h004;
  localparam logic [12:0] REG_CONTROL = 13'h008;
  localparam logic [12:0] REG_STATUS = 13'h00C;
  localparam logic [12:0] REG_ITERATIONS = 13'h010;
  localparam logic [12:0] REG_INTERVAL = 13'h014;
  localparam logic [12:0] REG_COMPLETED = 13'h018;
  localparam logic [12:0] REG_CHECKPOINT_INDEX = 13'h01C;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h020;
  localparam logic [12:0] REG_IRQ_STATUS = 13'h024;
  localparam logic [12:0] REG_SETUP_INDEX = 13'h028;
  localparam logic [12:0] REG_SETUP_DATA = 13'h02C;
  localparam logic [12:0] REG_CHECKPOINT = 13'h100;

  localparam logic [31:0] ID_VALUE = 32'h4D535501;
  localparam logic [31:0] CONFIG_VALUE = 32'h00301016;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] RELEASE = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] VALID = 32'h2;
  localparam logic [31:0] STALLED = 32'h4;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_CHECKPOINT = 32'h2;
  localparam logic [31:0] IRQ_ERROR = 32'h4;
  localparam logic [4:0] TARGET_VALUE = 5'd31;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // unit ports
  logic clk;
  logic rst_n;
  logic axi_clk_en;
  logic irq;
  logic awvalid, awready;
  logic [12:0] awaddr;
  logic wvalid, wready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic bvalid, bready;
  logic [1:0] bresp;
  logic arvalid, arready;
  logic [12:0] araddr;
  logic rvalid, rready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  msu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk_en(axi_clk_en),
    .irq(irq),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  class msu_tb_bench;


    // run settings
    string test_name;
    int unsigned seed;
    int axi_phase;
    int period_ps;
    int half_ps;
    int junk_ps;
    int unsigned cycle_limit;
    string waiting_for;

    // random numbers from an own generator, so that a seed repeats a run
    logic [63:0] rng_state;

    function logic [31:0] rand32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[63:32] ^ rng_state[31:0];
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function wide_t rand_bits(int bits);
      wide_t number = '0;
      for (int i = 0; i < bits; i += 32) number[i +: 32] = rand32();
      return number & ((wide_t'(1) << bits) - 1);
    endfunction

    // failures and progress
    int fail_count;
    int fail_limit;
    int unsigned core_cycle;
    int unsigned axi_edge;

    function void fail(string what);
      $display("BENCH FAIL at core cycle %0d: %s", core_cycle, what);
      fail_count++;
      if (fail_count >= fail_limit) begin
        $display("BENCH FAIL: stopping after %0d failed checks", fail_count);
        $finish;
      end
    endfunction

    function void note(string what);
      $display("[%0d] %s", core_cycle, what);
    endfunction

    // ------------------------------------------------------------------
    // Clock, sampling and the AXI4-Lite master
    // ------------------------------------------------------------------

    bit edge_is_axi;
    event core_tick;
    event axi_tick;

    // unit outputs, sampled just before each core edge
    logic s_awready, s_wready, s_bvalid, s_arready, s_rvalid, s_irq, s_rst_n;
    logic [1:0] s_bresp, s_rresp;
    logic [31:0] s_rdata;

    // irq pin monitor
    logic irq_before;
    int unsigned irq_rise_cycle, irq_fall_cycle;
    int unsigned irq_rises, irq_falls;
    bit irq_must_be_low;
    int unsigned irq_low_from;

    // reset window monitor
    bit reset_seen_low;
    int unsigned reset_low_edge;
    int unsigned reset_low_cycle;
    int unsigned reset_end_edge;
    bit master_reset;
    bit protocol_armed;

    // master outputs, as meant (pins carry junk early in each axi cycle)
    logic m_awvalid, m_wvalid, m_bready, m_arvalid, m_rready;
    logic [12:0] m_awaddr, m_araddr;
    logic [31:0] m_wdata;
    logic [3:0] m_wstrb;
    int bready_mode;
    int rready_mode;
    bit skew_writes;

    typedef struct {
      logic [12:0] addr;
      int unsigned ready_at;
    } address_item_t;

    typedef struct {
      logic [31:0] data;
      logic [3:0] strb;
      int unsigned ready_at;
    } data_item_t;

    typedef struct {
      logic [12:0] addr;
      logic [31:0] data;
      logic [1:0] resp;
      int unsigned address_edge;
      int unsigned data_edge;
      int unsigned both_edge;
      int unsigned both_cycle;
      int unsigned response_edge;
      bit lost;
    } record_t;

    address_item_t aw_queue[$];
    address_item_t ar_queue[$];
    data_item_t w_queue[$];
    record_t write_log[int];
    record_t read_log[int];
    int write_posted, aw_taken, w_taken, b_taken;
    int read_posted, ar_taken, r_taken;

    // slave state as the interface page defines it
    bit held_address, held_data, read_pending, response_seen;
    int unsigned both_edge;
    int b_latency;
    bit bvalid_waiting, rvalid_waiting;
    logic [1:0] last_bresp, last_rresp;
    logic [31:0] last_rdata;

    function void sample_outputs();
      s_awready = awready;
      s_wready = wready;
      s_bvalid = bvalid;
      s_bresp = bresp;
      s_arready = arready;
      s_rvalid = rvalid;
      s_rdata = rdata;
      s_rresp = rresp;
      s_irq = irq;
      s_rst_n = rst_n;
    endfunction

    function void drive_pins_real();
      awvalid = m_awvalid;
      awaddr = m_awaddr;
      wvalid = m_wvalid;
      wdata = m_wdata;
      wstrb = m_wstrb;
      bready = m_bready;
      arvalid = m_arvalid;
      araddr = m_araddr;
      rready = m_rready;
    endfunction

    // Drive junk on every master output for the first 1,080 ps of the axi
    // cycle. Valids stay low while the fabric is in reset.
    function void drive_pins_junk();
      logic [31:0] noise = rand32();
      awvalid = master_reset ? 1'b0 : noise[0];
      wvalid = master_reset ? 1'b0 : noise[1];
      arvalid = master_reset ? 1'b0 : noise[2];
      bready = noise[3];
      rready = noise[4];
      wstrb = noise[8:5];
      awaddr = rand32();
      araddr = rand32();
      wdata = rand32();
    endfunction

    function void drive_idle();
      m_awvalid = 0;
      m_wvalid = 0;
      m_arvalid = 0;
      m_bready = 0;
      m_rready = 0;
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      bready = 0;
      rready = 0;
    endfunction

    function void check_quiet(string when);
      if (s_awready || s_wready || s_bvalid || s_arready || s_rvalid)
        fail($sformatf("%s: ready/valid outputs not low (awready %b wready %b bvalid %b arready %b rvalid %b)",
                       when, s_awready, s_wready, s_bvalid, s_arready, s_rvalid));
    endfunction

    function void clear_slave_model();
      held_address = 0;
      held_data = 0;
      read_pending = 0;
      response_seen = 0;
      bvalid_waiting = 0;
      rvalid_waiting = 0;
    endfunction

    // Drop every transfer in flight when the fabric enters reset.
    function void master_abort();
      for (int id = b_taken; id < write_posted; id++) write_log[id].lost = 1;
      for (int id = r_taken; id < read_posted; id++) read_log[id].lost = 1;
      aw_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      aw_taken = write_posted;
      w_taken = write_posted;
      b_taken = write_posted;
      ar_taken = read_posted;
      r_taken = read_posted;
      master_reset = 1;
      drive_idle();
    endfunction

    function bit ready_policy(int mode);
      case (mode)
        0: return 1'b1;
        1: return rand32() % 3 != 0;
        default: return 1'b0;
      endcase
    endfunction

    // Present the next queued items so that they can complete at the next edge.
    function void choose_next();
      if (!m_awvalid && aw_queue.size() > 0 && aw_queue[0].ready_at <= axi_edge + 1) begin
        m_awvalid = 1;
        m_awaddr = aw_queue[0].addr;
      end
      if (!m_wvalid && w_queue.size() > 0 && w_queue[0].ready_at <= axi_edge + 1) begin
        m_wvalid = 1;
        m_wdata = w_queue[0].data;
        m_wstrb = w_queue[0].strb;
      end
      if (!m_arvalid && ar_queue.size() > 0 && ar_queue[0].ready_at <= axi_edge + 1) begin
        m_arvalid = 1;
        m_araddr = ar_queue[0].addr;
      end
      m_bready = ready_policy(bready_mode);
      m_rready = ready_policy(rready_mode);
    endfunction

    // One axi_clk edge, seen from the master: check the slave's outputs,
    // settle the handshakes, pick the next requests.
    function void master_edge();
      bit aw_hs, w_hs, b_hs, ar_hs, r_hs;
      int unsigned age;

      // reset window
      if (!s_rst_n) begin
        if (!reset_seen_low) begin
          reset_seen_low = 1;
          reset_low_edge = axi_edge;
          reset_low_cycle = core_cycle;
        end
        if (axi_edge >= reset_low_edge + 2) check_quiet("during reset");
        if (!master_reset) master_abort();
        return;
      end
      if (reset_seen_low) begin
        if (axi_edge < reset_low_edge + 2) fail("bench: reset sampled low by fewer than two axi_clk edges");
        check_quiet("at the axi_clk edge that samples rst_n high");
        reset_seen_low = 0;
        reset_end_edge = axi_edge;
        master_reset = 0;
        protocol_armed = 1;
        clear_slave_model();
        choose_next();
        return;
      end
      if (master_reset || !protocol_armed) return;

      // exact ready and valid levels
      if (s_awready !== !held_address)
        fail($sformatf("AWREADY is %b with %0s write address held", s_awready, held_address ? "a" : "no"));
      if (s_wready !== !held_data)
        fail($sformatf("WREADY is %b with %0s write data held", s_wready, held_data ? "" : "no"));
      if (s_arready !== !read_pending)
        fail($sformatf("ARREADY is %b with %0s read pending", s_arready, read_pending ? "a" : "no"));
      if (s_rvalid !== read_pending)
        fail($sformatf("RVALID is %b, expected %b (it rises in the axi_clk cycle after the address handshake)",
                       s_rvalid, read_pending));
      if (held_address && held_data) begin
        age = axi_edge - both_edge;
        if (s_bvalid) begin
          if (!response_seen) begin
            if (b_latency == 0) begin
              if (age == 1 || age == 2) begin
                b_latency = age;
                note($sformatf("BVALID is seen %0d axi_clk edge(s) after address and data are both held", age));
              end else begin
                fail($sformatf("BVALID after %0d axi_clk edges", age));
              end
            end else if (age != b_latency) begin
              fail($sformatf("BVALID after %0d axi_clk edges, %0d before", age, b_latency));
            end
            response_seen = 1;
          end
        end else if (response_seen) begin
          fail("BVALID fell before BREADY");
        end else if (age > 2 || (b_latency != 0 && age >= b_latency)) begin
          fail($sformatf("no BVALID %0d axi_clk edges after address and data are held", age));
        end
      end else if (s_bvalid) begin
        fail("BVALID with no write held");
      end
      if (bvalid_waiting && s_bvalid && s_bresp !== last_bresp) fail("BRESP changed while BVALID waited");
      if (rvalid_waiting && s_rvalid && (s_rdata !== last_rdata || s_rresp !== last_rresp))
        fail("RDATA or RRESP changed while RVALID waited");

      // handshakes at this edge
      aw_hs = m_awvalid && s_awready;
      w_hs = m_wvalid && s_wready;
      b_hs = s_bvalid && m_bready;
      ar_hs = m_arvalid && s_arready;
      r_hs = s_rvalid && m_rready;
      bvalid_waiting = s_bvalid && !b_hs;
      rvalid_waiting = s_rvalid && !r_hs;
      last_bresp = s_bresp;
      last_rresp = s_rresp;
      last_rdata = s_rdata;

      if (b_hs && b_taken < write_posted) begin
        write_log[b_taken].resp = s_bresp;
        write_log[b_taken].response_edge = axi_edge;
        b_taken++;
        held_address = 0;
        held_data = 0;
        response_seen = 0;
      end
      if (aw_hs) begin
        write_log[aw_taken].address_edge = axi_edge;
        aw_taken++;
        void'(aw_queue.pop_front());
        m_awvalid = 0;
        held_address = 1;
        if (held_data) begin
          both_edge = axi_edge;
          write_log[aw_taken - 1].both_edge = axi_edge;
          write_log[aw_taken - 1].both_cycle = core_cycle;
        end
      end
      if (w_hs) begin
        write_log[w_taken].data_edge = axi_edge;
        w_taken++;
        void'(w_queue.pop_front());
        m_wvalid = 0;
        held_data = 1;
        if (held_address) begin
          both_edge = axi_edge;
          write_log[w_taken - 1].both_edge = axi_edge;
          write_log[w_taken - 1].both_cycle = core_cycle;
        end
      end
      if (r_hs && r_taken < read_posted) begin
        read_log[r_taken].data = s_rdata;
        read_log[r_taken].resp = s_rresp;
        read_log[r_taken].response_edge = axi_edge;
        r_taken++;
        read_pending = 0;
      end
      if (ar_hs) begin
        read_log[ar_taken].address_edge = axi_edge;
        read_log[ar_taken].both_cycle = core_cycle;
        ar_taken++;
        void'(ar_queue.pop_front());
        m_arvalid = 0;
        read_pending = 1;
      end

      choose_next();
    endfunction

    // Per core edge: irq pin and scan inputs.
    function void core_monitor();
      // s_irq holds the level after the previous core edge
      if (s_irq === 1'b1 && irq_before !== 1'b1) begin
        irq_rise_cycle = core_cycle - 1;
        irq_rises++;
      end
      if (s_irq !== 1'b1 && irq_before === 1'b1) begin
        irq_fall_cycle = core_cycle - 1;
        irq_falls++;
      end
      irq_before = s_irq;
      if (reset_seen_low && core_cycle >= reset_low_cycle + 3 && s_irq !== 1'b0)
        fail("irq not low during reset");
      if (irq_must_be_low && core_cycle >= irq_low_from && s_irq !== 1'b0)
        fail("irq high while no enabled status bit is set");
      scan_in = rand32();
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog after %0d core cycles, waiting for %s", core_cycle, waiting_for));
        $finish;
      end
    endfunction

    // Core clock from +period_ns. axi_clk_en is high in every cycle that
    // ends on an axi_clk edge, which falls on odd or even core edges by phase.
    task clock_loop();
      string text;
      real period_ns;

      core_cycle = 0;
      axi_edge = 0;
      edge_is_axi = 0;
      period_ns = 0.9;
      if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
      period_ps = int'(period_ns * 1000.0);
      half_ps = period_ps / 2;
      junk_ps = (period_ps * 6) / 5;
      if (!$value$plusargs("phase=%d", axi_phase)) axi_phase = 0;
      axi_phase = axi_phase & 1;
      axi_clk_en = (1 % 2) == axi_phase;
      #((period_ps - LEAD_PS) * 0.001);
      forever begin
        sample_outputs();
        #(LEAD_PS * 0.001);
        clk = 1;
        core_cycle++;
        edge_is_axi = axi_clk_en;
        #(DRIVE_PS * 0.001);
        axi_clk_en = ((core_cycle + 1) % 2) == axi_phase;
        core_monitor();
        if (edge_is_axi) begin
          axi_edge++;
          master_edge();
          drive_pins_junk();
          -> axi_tick;
        end
        -> core_tick;
        if (!edge_is_axi) begin
          #((junk_ps - period_ps - DRIVE_PS) * 0.001);
          if (master_reset) drive_idle();
          else drive_pins_real();
          #((half_ps - (junk_ps - period_ps)) * 0.001);
        end else begin
          #((half_ps - DRIVE_PS) * 0.001);
        end
        clk = 0;
        #((period_ps - half_ps - LEAD_PS) * 0.001);
      end
    endtask

    // ------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------

    function int post_write(logic [12:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                      int address_delay = 0, int data_delay = 0);
      int id = write_posted;
      record_t record = '{default: 0};
      if (skew_writes) begin
        address_delay += rand_range(0, 2);
        data_delay += rand_range(0, 2);
      end
      record.addr = addr;
      record.data = data;
      write_log[id] = record;
      aw_queue.push_back('{addr: addr, ready_at: axi_edge + 1 + address_delay});
      w_queue.push_back('{data: data, strb: strb, ready_at: axi_edge + 1 + data_delay});
      write_posted++;
      return id;
    endfunction

    // A write whose address and data both complete no earlier than axi edge at_edge.
    function int post_write_at(logic [12:0] addr, logic [31:0] data, int unsigned at_edge);
      int id = write_posted;
      record_t record = '{default: 0};
      record.addr = addr;
      record.data = data;
      write_log[id] = record;
      aw_queue.push_back('{addr: addr, ready_at: at_edge});
      w_queue.push_back('{data: data, strb: 4'hF, ready_at: at_edge});
      write_posted++;
      return id;
    endfunction

    function int post_read(logic [12:0] addr, int delay = 0);
      int id = read_posted;
      record_t record = '{default: 0};
      record.addr = addr;
      read_log[id] = record;
      ar_queue.push_back('{addr: addr, ready_at: axi_edge + 1 + delay});
      read_posted++;
      return id;
    endfunction

    task wait_write(int id);
      waiting_for = $sformatf("the response of write %0d to 0x%03h", id, write_log[id].addr);
      while (!(b_taken > id)) @(core_tick);
      if (write_log[id].lost) fail($sformatf("write to 0x%03h lost", write_log[id].addr));
    endtask

    task wait_read(int id);
      waiting_for = $sformatf("the data of read %0d from 0x%03h", id, read_log[id].addr);
      while (!(r_taken > id)) @(core_tick);
      if (read_log[id].lost) fail($sformatf("read of 0x%03h lost", read_log[id].addr));
    endtask

    function string resp_name(logic [1:0] resp);
      case (resp)
        OKAY: return "OKAY";
        SLVERR: return "SLVERR";
        default: return $sformatf("%b", resp);
      endcase
    endfunction

    task write_reg(logic [12:0] addr, logic [31:0] data, logic [1:0] expect_resp = OKAY,
                             logic [3:0] strb = 4'hF);
      int id = post_write(addr, data, strb);
      wait_write(id);
      if (write_log[id].resp !== expect_resp)
        fail($sformatf("write of 0x%08h to 0x%03h (strobe %b) got %s, expected %s", data, addr, strb,
                       resp_name(write_log[id].resp), resp_name(expect_resp)));
    endtask

    task read_reg(logic [12:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
      int id = post_read(addr);
      wait_read(id);
      data = read_log[id].data;
      if (read_log[id].resp !== expect_resp)
        fail($sformatf("read of 0x%03h got %s, expected %s", addr, resp_name(read_log[id].resp),
                       resp_name(expect_resp)));
    endtask

    task expect_reg(logic [12:0] addr, logic [31:0] value, string what, logic [31:0] mask = '1);
      logic [31:0] data;
      read_reg(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, value, mask));
    endtask

    task wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task wait_axi(int count);
      repeat (count) @(axi_tick);
    endtask

    task check_reset_values(string when);
      note($sformatf("checking the control registers' reset values %s", when));
      expect_reg(REG_ID, ID_VALUE, "ID");
      expect_reg(REG_CONFIG, CONFIG_VALUE, "CONFIG");
      expect_reg(REG_STATUS, 0, "STATUS after reset");
      expect_reg(REG_ITERATIONS, 0, "ITERATIONS after reset");
      expect_reg(REG_INTERVAL, 0, "INTERVAL after reset");
      expect_reg(REG_COMPLETED, 0, "COMPLETED after reset");
      expect_reg(REG_CHECKPOINT_INDEX, 0, "CHECKPOINT_INDEX after reset");
      expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after reset");
      expect_reg(REG_IRQ_STATUS, 0, "IRQ_STATUS after reset");
      expect_reg(REG_SETUP_INDEX, 0, "SETUP_INDEX after reset");
    endtask

    // irq must stay low from a core cycle on, or is free again
    function void irq_low(bit on, int settle = 3);
      irq_must_be_low = on;
      irq_low_from = core_cycle + settle;
    endfunction

    task set_irq_enable(logic [31:0] mask);
      // free irq before enabling, since it may rise before the response
      if (mask != 0) irq_low(0);
      write_reg(REG_IRQ_ENABLE, mask);
      if (mask == 0) irq_low(1);
    endtask

    // ------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------

    // Pull rst_n low just after a core edge, for low_edges core edges. The
    // edge is an axi_clk edge or the core edge between two, as asked.
    task pulse_reset(int low_edges, bit after_axi_edge, string why);
      int fall_ps = rand_range(DRIVE_PS, RESET_INPUT_PS);
      int rise_ps = rand_range(DRIVE_PS, RESET_INPUT_PS);
      note($sformatf("reset %s: %0d core edges low, falling %0d ps after %0s edge", why, low_edges, fall_ps,
                     after_axi_edge ? "an axi_clk" : "a core-only"));
      waiting_for = "a core edge to start the reset";
      do @(core_tick); while (edge_is_axi != after_axi_edge);
      #((fall_ps - DRIVE_PS) * 0.001);
      rst_n = 0;
      master_abort();
      irq_must_be_low = 0;
      repeat (low_edges) @(core_tick);
      #((rise_ps - DRIVE_PS) * 0.001);
      rst_n = 1;
      waiting_for = "the end of reset";
      while (!(!master_reset)) @(core_tick);
      irq_low(1, 0);
    endtask

    // ------------------------------------------------------------------
    // Reference arithmetic
    // ------------------------------------------------------------------

    wide_t modulus;
    logic [22:0] coefficient[COEFFS];
    wide_t value_residue;
    wide_t value_exact;
    bit value_exact_known;
    logic [31:0] irq_status_seen;
    bit errors_expected;

    function wide_t fold_entry(wide_t m, int k);
      return (wide_t'(1) << (DIGIT * COEFFS + k)) % m;
    endfunction

    function logic [21:0] table_slice(wide_t entry, int j);
      if (j == 0) return '0;
      return 22'(entry >> (DIGIT * (j - 1)));
    endfunction

    function wide_t square_mod(wide_t a, wide_t m);
      wide_t product = a * a;
      return product % m;
    endfunction

    function wide_t power_mod(wide_t a, int squarings, wide_t m);
      wide_t result = a % m;
      for (int i = 0; i < squarings; i++) result = square_mod(result, m);
      return result;
    endfunction

    function wide_t coefficients_value();
      wide_t number = '0;
      for (int j = 0; j < COEFFS; j++) number = number + (wide_t'(coefficient[j]) << (DIGIT * j));
      return number;
    endfunction

    function wide_t random_modulus(int bits);
      wide_t m = rand_bits(bits);
      m[bits - 1] = 1'b1;
      m[0] = 1'b1;
      return m;
    endfunction

    function int bit_length(wide_t number);
      for (int i = $bits(wide_t) - 1; i >= 0; i--) if (number[i]) return i + 1;
      return 0;
    endfunction

    function string short_hex(wide_t number);
      return $sformatf("...%08h", number[31:0]);
    endfunction

    // ------------------------------------------------------------------
    // Loading
    // ------------------------------------------------------------------

    task expect_all_okay(int first, int last, string what);
      waiting_for = what;
      while (!(b_taken > last)) @(core_tick);
      for (int id = first; id <= last; id++)
        if (write_log[id].resp !== OKAY || write_log[id].lost)
          fail($sformatf("%s: write of 0x%08h to 0x%03h got %s", what, write_log[id].data, write_log[id].addr,
                         resp_name(write_log[id].resp)));
    endtask

    // Table writes carry junk in bits 31:22, which the slices ignore.
    function void post_table_entry(int k, wide_t entry);
      void'(post_write(REG_SETUP_INDEX, k << 8));
      for (int j = 0; j < COEFFS; j++)
        void'(post_write(REG_SETUP_DATA, {rand32() & 32'hFFC0_0000} | table_slice(entry, j)));
    endfunction

    task load_table(wide_t m);
      int first = write_posted;
      note($sformatf("loading the fold table for M = %s (%0d bits)", short_hex(m), bit_length(m)));
      modulus = m;
      for (int k = 0; k < TABLE_ENTRIES; k++) post_table_entry(k, fold_entry(m, k));
      expect_all_okay(first, write_posted - 1, "the fold table load");
    endtask

    // Write the coefficients from first on, wrapping at 47, as the setup index does.
    task load_coefficients(int first = 0, bit wait_done = 1);
      int first_id = write_posted;
      void'(post_write(REG_SETUP_INDEX, (TARGET_VALUE << 8) | first));
      for (int i = 0; i < COEFFS; i++)
        void'(post_write(REG_SETUP_DATA, {rand32() & 32'hFF80_0000} | coefficient[(first + i) % COEFFS]));
      value_exact = coefficients_value();
      value_exact_known = 1;
      value_residue = value_exact % modulus;
      if (wait_done) expect_all_okay(first_id, write_posted - 1, "the value load");
    endtask

    task load_number(wide_t x);
      for (int j = 0; j < COEFFS; j++) coefficient[j] = 23'((x >> (DIGIT * j)) & 22'h3FFFFF);
      load_coefficients(rand_range(0, COEFFS - 1));
    endtask

    task load_all_ones();
      for (int j = 0; j < COEFFS; j++) coefficient[j] = 23'h7FFFFF;
      load_coefficients(0);
    endtask

    // ------------------------------------------------------------------
    // Checkpoints and runs
    // ------------------------------------------------------------------

    task read_checkpoint(output wide_t x);
      int first = read_posted;
      x = '0;
      for (int w = 0; w < WORDS; w++) void'(post_read(REG_CHECKPOINT + 13'(4 * w)));
      waiting_for = "the checkpoint words";
      while (!(r_taken >= first + WORDS)) @(core_tick);
      for (int w = 0; w < WORDS; w++) begin
        if (read_log[first + w].resp !== OKAY)
          fail($sformatf("CHECKPOINT%0d read got %s", w, resp_name(read_log[first + w].resp)));
        x[32 * w +: 32] = read_log[first + w].data;
      end
      if (x >> RESULT_BITS != 0) fail("checkpoint bits 1057 and above are not 0");
    endtask

    function void check_result(wide_t x, wide_t expected, int index, string what);
      wide_t reduced = x % modulus;
      if (reduced !== expected)
        fail($sformatf("%s: checkpoint %0d is %s mod M, expected %s", what, index, short_hex(reduced),
                       short_hex(expected)));
    endfunction

    task poll_status(logic [31:0] mask, logic [31:0] value, int max_cycles, string what,
                               output logic [31:0] status);
      int unsigned deadline = core_cycle + max_cycles;
      waiting_for = what;
      forever begin
        read_reg(REG_STATUS, status);
        if ((status & mask) == value) break;
        if (core_cycle > deadline) begin
          fail($sformatf("%s: STATUS is 0x%0h after %0d core cycles", what, status, max_cycles));
          break;
        end
      end
    endtask

    function int next_checkpoint(int n, int iterations, int interval);
      if (interval != 0 && n + interval < iterations) return n + interval;
      return iterations;
    endfunction

    // Run T squarings with interval C and check every checkpoint and the
    // result. hold_at leaves that checkpoint unread until the unit stalls.
    task run_checked(int iterations, int interval, string what, int hold_at = -1);
      wide_t expected_residue = value_residue;
      int reference_index = 0;
      int due = next_checkpoint(0, iterations, interval);
      int last_completed = 0;
      logic [31:0] status, data;
      wide_t x;

      note($sformatf("%s: run T = %0d, C = %0d", what, iterations, interval));
      write_reg(REG_ITERATIONS, iterations);
      write_reg(REG_INTERVAL, interval);
      write_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_CHECKPOINT | IRQ_ERROR);
      write_reg(REG_CONTROL, RELEASE);
      write_reg(REG_CONTROL, START);
      forever begin
        int stall_at;
        stall_at = next_checkpoint(due, iterations, interval);

        // wait for the checkpoint
        poll_status(VALID, VALID, 400 * (interval + 2) + 100 * iterations, $sformatf("checkpoint %0d", due), status);
        expect_reg(REG_CHECKPOINT_INDEX, due, $sformatf("%s: CHECKPOINT_INDEX", what));
        read_reg(REG_IRQ_STATUS, data);
        if (!data[1]) fail($sformatf("%s: IRQ_STATUS.CHECKPOINT not set at checkpoint %0d", what, due));

        // leave it unread until the next one is due
        if (due == hold_at) begin
          note($sformatf("%s: holding checkpoint %0d unread until the unit stalls", what, due));
          poll_status(STALLED, STALLED, 100 * (stall_at - due) + 400, "STALLED", status);
          if (status !== (BUSY | VALID | STALLED))
            fail($sformatf("%s: STATUS is 0x%0h while stalled, expected 0x7", what, status));
          expect_reg(REG_COMPLETED, stall_at, $sformatf("%s: COMPLETED while stalled", what));
          wait_cycles(450);
          expect_reg(REG_COMPLETED, stall_at, $sformatf("%s: COMPLETED after 450 stalled cycles", what));
          expect_reg(REG_STATUS, BUSY | VALID | STALLED, $sformatf("%s: STATUS after 450 stalled cycles", what));
        end

        // the final result
        if (due == iterations) begin
          poll_status(BUSY, 0, 100, "BUSY to fall", status);
          if (status !== VALID) fail($sformatf("%s: STATUS is 0x%0h after the last squaring", what, status));
          read_reg(REG_IRQ_STATUS, data);
          if ((data & (IRQ_DONE | IRQ_CHECKPOINT)) !== (IRQ_DONE | IRQ_CHECKPOINT) ||
              (!errors_expected && data[2]))
            fail($sformatf("%s: IRQ_STATUS is 0x%0h at the end of the run", what, data));
          expect_reg(REG_COMPLETED, iterations, $sformatf("%s: COMPLETED at the end", what));
        end

        read_checkpoint(x);
        while (reference_index < due) begin
          expected_residue = square_mod(expected_residue, modulus);
          reference_index++;
        end
        check_result(x, expected_residue, due, what);
        if (due == 0 && value_exact_known && x !== (value_exact & ((wide_t'(1) << RESULT_BITS) - 1)))
          fail($sformatf("%s: a run with T = 0 did not capture the loaded value unchanged", what));

        // A stall now must sit exactly on the next due squaring.
        if (due != iterations) begin
          read_reg(REG_STATUS, status);
          read_reg(REG_COMPLETED, data);
          if (data < last_completed || data > iterations)
            fail($sformatf("%s: COMPLETED is %0d after %0d", what, data, last_completed));
          last_completed = data;
          if (status[2] && status[1] && data != stall_at)
            fail($sformatf("%s: stalled with COMPLETED %0d, expected %0d", what, data, stall_at));
        end

        write_reg(REG_IRQ_STATUS, IRQ_CHECKPOINT);
        if (due == iterations) break;
        write_reg(REG_CONTROL, RELEASE);
        due = stall_at;
      end

      // the register keeps its value after RELEASE until the next capture
      write_reg(REG_IRQ_STATUS, IRQ_DONE);
      write_reg(REG_CONTROL, RELEASE);
      expect_reg(REG_STATUS, 0, $sformatf("%s: STATUS after RELEASE of the result", what));
      for (int w = 0; w < WORDS; w += 11)
        expect_reg(REG_CHECKPOINT + 13'(4 * w), x[32 * w +: 32], $sformatf("%s: CHECKPOINT%0d after RELEASE", what, w));

      value_residue = expected_residue;
      value_exact = x;
      value_exact_known = 1;
    endtask

    // Time from the START handshake to the irq edge of DONE, in core cycles.
    task timed_run(int iterations, output int cycles);
      int id;
      int unsigned rises;
      logic [31:0] data;
      wide_t x;
      int unsigned sample_cycle[2];
      logic [31:0] sample_count[2];

      write_reg(REG_ITERATIONS, iterations);
      write_reg(REG_INTERVAL, 0);
      write_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_CHECKPOINT | IRQ_ERROR);
      write_reg(REG_CONTROL, RELEASE);
      set_irq_enable(IRQ_DONE);
      wait_cycles(40);
      rises = irq_rises;
      id = post_write(REG_CONTROL, START);
      wait_write(id);

      // COMPLETED at two times agrees with 100 cycles a squaring
      if (iterations > 20) begin
        for (int i = 0; i < 2; i++) begin
          int read_id;
          wait_cycles(i == 0 ? 600 : 100 * (iterations - 16));
          read_id = post_read(REG_COMPLETED);
          wait_read(read_id);
          sample_cycle[i] = read_log[read_id].both_cycle;
          sample_count[i] = read_log[read_id].data;
        end
        note($sformatf("COMPLETED went from %0d to %0d in %0d core cycles", sample_count[0], sample_count[1],
                       sample_cycle[1] - sample_cycle[0]));
        if ((sample_count[1] - sample_count[0]) * 100 + 200 < sample_cycle[1] - sample_cycle[0] ||
            (sample_count[1] - sample_count[0]) * 100 > sample_cycle[1] - sample_cycle[0] + 200)
          fail("COMPLETED does not advance once in 100 core cycles");
        expect_reg(REG_STATUS, BUSY, "STATUS in a run with no checkpoints");
      end

      waiting_for = "irq for DONE";
      while (!(irq_rises > rises)) @(core_tick);
      cycles = int'(irq_rise_cycle - write_log[id].both_cycle);
      note($sformatf("T = %0d: START to irq in %0d core cycles", iterations, cycles));
      expect_reg(REG_STATUS, VALID, "STATUS after the run");
      expect_reg(REG_CHECKPOINT_INDEX, iterations, "CHECKPOINT_INDEX after the run");
      expect_reg(REG_COMPLETED, iterations, "COMPLETED after the run");
      expect_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_CHECKPOINT, "IRQ_STATUS after the run");
      read_checkpoint(x);
      value_residue = power_mod(value_residue, iterations, modulus);
      check_result(x, value_residue, iterations, "timed run");
      value_exact = x;
      value_exact_known = 1;
      write_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_CHECKPOINT);
      write_reg(REG_CONTROL, RELEASE);
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    task test_workload();
      int first, second;
      int short_run = 10;
      int long_run = 310;
      logic [31:0] config_word;
      real per_squaring;

      read_reg(REG_CONFIG, config_word);
      if (config_word[7:0] != 8'd22) fail($sformatf("BITS_PER_PASS is %0d", config_word[7:0]));
      note("workload: back-to-back squarings with no checkpoints");
      load_table(random_modulus(1024));
      load_number(rand_bits(1024) % modulus);
      timed_run(short_run, first);
      timed_run(long_run, second);
      per_squaring = real'(second - first) / real'(long_run - short_run);
      if ((second - first) % (long_run - short_run) == 0)
        $display("FIGURE cycles_per_squaring %0d", (second - first) / (long_run - short_run));
      else
        $display("FIGURE cycles_per_squaring %0.3f", per_squaring);
      $display("FIGURE bits_per_pass %0d", config_word[7:0]);
      if (second - first != 100 * (long_run - short_run))
        fail($sformatf("steady state takes %0.3f core cycles a squaring, not 100", per_squaring));
    endtask

    task test_random();
      note($sformatf("random moduli and values, seed %0d", seed));
      bready_mode = 1;
      rready_mode = 1;
      skew_writes = 1;
      for (int m = 0; m < 3; m++) begin
        int bits = m == 1 ? rand_range(600, 1023) : 1024;
        load_table(random_modulus(bits));
        load_number(rand_bits(1024) % modulus);
        run_checked(rand_range(1, 4), rand_range(0, 2), $sformatf("modulus %0d", m));
        run_checked(rand_range(1, 3), 0, $sformatf("modulus %0d, continued", m));
        load_number(rand_bits(bits) % modulus);
        run_checked(rand_range(2, 4), rand_range(1, 3), $sformatf("modulus %0d, new value", m));
      end
    endtask

    task test_extreme();
      wide_t moduli[2];
      moduli[0] = (wide_t'(1) << 1023) + 1;
      moduli[1] = (wide_t'(1) << 1024) - 1;
      for (int m = 0; m < 2; m++) begin
        string name = m == 0 ? "M = 2^1023 + 1" : "M = 2^1024 - 1";
        load_table(moduli[m]);
        note($sformatf("%s: every coefficient 2^23 - 1", name));
        load_all_ones();
        run_checked(4, 1, $sformatf("%s, all-ones coefficients", name));
        load_all_ones();
        run_checked(3, 0, $sformatf("%s, all-ones coefficients again", name));
        load_number(moduli[m] - 1);
        run_checked(3, 0, $sformatf("%s, x = M - 1", name));
        load_number(rand_bits(1024) % moduli[m]);
        run_checked(5, 2, $sformatf("%s, random x", name));
        load_number((wide_t'(1) << 1023) % moduli[m] + 2);
        run_checked(3, 0, $sformatf("%s, x = 2^1023 + 2 mod M", name));
      end
    endtask

    task test_long();
      int iterations = 44;
      note($sformatf("long run of %0d squarings, seed %0d", iterations, seed));
      load_table(random_modulus(1024));
      load_number(rand_bits(1024) % modulus);
      run_checked(iterations, 6, "long run");
    endtask

    task test_checkpoint();
      logic [31:0] data;
      wide_t x;

      load_table(random_modulus(1024));
      load_number(rand_bits(1024) % modulus);
      note("T = 0 captures the loaded value unchanged");
      run_checked(0, 0, "T = 0");
      run_checked(0, 3, "T = 0 with C = 3");
      load_number(rand_bits(1024) % modulus);

      // irq and checkpoint flow
      note("checkpoints by interrupt, with the third left unread until the unit stalls");
      set_irq_enable(IRQ_CHECKPOINT | IRQ_DONE);
      irq_low(1);
      write_reg(REG_ITERATIONS, 11);
      write_reg(REG_INTERVAL, 3);
      write_reg(REG_IRQ_STATUS, 7);
      irq_low(0);
      write_reg(REG_CONTROL, START);
      waiting_for = "irq for checkpoint 3";
      while (!(s_irq === 1'b1)) @(core_tick);
      expect_reg(REG_STATUS, BUSY | VALID, "STATUS at checkpoint 3", BUSY | VALID);
      expect_reg(REG_IRQ_STATUS, IRQ_CHECKPOINT, "IRQ_STATUS at checkpoint 3");
      expect_reg(REG_CHECKPOINT_INDEX, 3, "CHECKPOINT_INDEX at checkpoint 3");

      note("test_mode holds irq low");
      @(core_tick);
      test_mode = 1;
      wait_cycles(4);
      if (s_irq !== 1'b0) fail("irq high with test_mode high");
      test_mode = 0;
      wait_cycles(3);
      if (s_irq !== 1'b1) fail("irq did not return after test_mode fell");

      note("IRQ_ENABLE masks irq");
      write_reg(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
      wait_cycles(3);
      if (s_irq !== 1'b0) fail("irq high with CHECKPOINT set but not enabled");
      write_reg(REG_IRQ_ENABLE, IRQ_CHECKPOINT);
      wait_cycles(3);
      if (s_irq !== 1'b1) fail("irq low with CHECKPOINT set and enabled");

      read_checkpoint(x);
      value_residue = power_mod(value_residue, 3, modulus);
      check_result(x, value_residue, 3, "checkpoint by irq");
      write_reg(REG_IRQ_STATUS, IRQ_CHECKPOINT);
      wait_cycles(3);
      if (s_irq !== 1'b0) fail("irq still high after IRQ_STATUS.CHECKPOINT was cleared");
      write_reg(REG_CONTROL, RELEASE);

      // checkpoint 6 waits unread while 9 becomes due
      waiting_for = "irq for checkpoint 6";
      while (!(s_irq === 1'b1)) @(core_tick);
      expect_reg(REG_CHECKPOINT_INDEX, 6, "CHECKPOINT_INDEX at checkpoint 6");
      note("holding checkpoint 6 until STALLED rises");
      poll_status(STALLED, STALLED, 600, "STALLED", data);
      if (data !== (BUSY | VALID | STALLED)) fail($sformatf("STATUS is 0x%0h while stalled", data));
      expect_reg(REG_COMPLETED, 9, "COMPLETED while stalled at checkpoint 9");
      wait_cycles(500);
      expect_reg(REG_COMPLETED, 9, "COMPLETED 500 cycles into the stall");
      expect_reg(REG_CHECKPOINT_INDEX, 6, "CHECKPOINT_INDEX during the stall");
      read_checkpoint(x);
      value_residue = power_mod(value_residue, 3, modulus);
      check_result(x, value_residue, 6, "held checkpoint");
      write_reg(REG_IRQ_STATUS, IRQ_CHECKPOINT);
      write_reg(REG_CONTROL, RELEASE);

      waiting_for = "irq for checkpoint 9";
      while (!(s_irq === 1'b1)) @(core_tick);
      expect_reg(REG_CHECKPOINT_INDEX, 9, "CHECKPOINT_INDEX after the stall");
      read_checkpoint(x);
      value_residue = power_mod(value_residue, 3, modulus);
      check_result(x, value_residue, 9, "checkpoint after the stall");
      note("holding checkpoint 9 while the last squaring ends");
      poll_status(STALLED, STALLED, 600, "STALLED before the result", data);
      expect_reg(REG_COMPLETED, 11, "COMPLETED while the result waits");
      expect_reg(REG_STATUS, BUSY | VALID | STALLED, "STATUS while the result waits");
      write_reg(REG_IRQ_STATUS, IRQ_CHECKPOINT);
      write_reg(REG_CONTROL, RELEASE);

      waiting_for = "irq for the result";
      while (!(s_irq === 1'b1)) @(core_tick);
      poll_status(BUSY, 0, 100, "BUSY to fall", data);
      expect_reg(REG_CHECKPOINT_INDEX, 11, "CHECKPOINT_INDEX of the result");
      expect_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_CHECKPOINT, "IRQ_STATUS at the end");
      read_checkpoint(x);
      value_residue = power_mod(value_residue, 2, modulus);
      check_result(x, value_residue, 11, "result after stalls");
      value_exact = x;
      write_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_CHECKPOINT);
      wait_cycles(3);
      if (s_irq !== 1'b0) fail("irq still high after IRQ_STATUS was cleared");
      set_irq_enable(0);
      write_reg(REG_CONTROL, RELEASE);

      note("RELEASE with no valid checkpoint");
      write_reg(REG_CONTROL, RELEASE);
      expect_reg(REG_STATUS, 0, "STATUS after a second RELEASE");
      expect_reg(REG_CHECKPOINT_INDEX, 11, "CHECKPOINT_INDEX after a second RELEASE");

      run_checked(5, 1, "a checkpoint every squaring");
      run_checked(7, 2, "a held checkpoint", 4);
      run_checked(3, 7, "an interval beyond T");
      run_checked(0, 0, "T = 0 of the last result");
    endtask

    // IRQ_STATUS written at the edge where the unit sets DONE: the bit stays set.
    task test_irq_collision();
      int unsigned set_offset;
      int latency;
      int id, start_id;
      int unsigned set_edge, effect_edge;
      logic [31:0] data;
      int hits = 0;
      int unsigned falls, rises, target;

      note("IRQ_STATUS write at the edge that sets DONE");
      write_reg(REG_ITERATIONS, 0);
      write_reg(REG_INTERVAL, 0);
      write_reg(REG_CONTROL, START | RELEASE);
      poll_status(BUSY | VALID, VALID, 400, "a T = 0 run", data);
      set_irq_enable(IRQ_DONE);
      waiting_for = "irq";
      while (!(s_irq === 1'b1)) @(core_tick);

      // the edge where a write to IRQ_STATUS takes effect, from irq falling
      falls = irq_falls;
      id = post_write(REG_IRQ_STATUS, IRQ_DONE);
      wait_write(id);
      waiting_for = "irq to fall";
      while (!(irq_falls > falls)) @(core_tick);
      latency = int'(irq_fall_cycle - write_log[id].both_cycle) / 2;
      if (irq_fall_cycle < write_log[id].both_cycle || latency > 1)
        fail($sformatf("irq fell %0d core cycles after the IRQ_STATUS write", irq_fall_cycle - write_log[id].both_cycle));
      note($sformatf("an IRQ_STATUS write takes effect %0d axi_clk edge(s) after its handshake", latency));

      // the edge where DONE is set, from START
      set_offset = 0;
      for (int trial = 0; trial < 4; trial++) begin
        rises = irq_rises;
        write_reg(REG_IRQ_STATUS, 7);
        start_id = post_write(REG_CONTROL, START | RELEASE);
        wait_write(start_id);
        if (trial > 0) begin
          target = write_log[start_id].both_edge + set_offset - latency + (trial - 2);
          id = post_write_at(REG_IRQ_STATUS, IRQ_DONE, target);
          wait_write(id);
          if (write_log[id].both_edge != target)
            fail($sformatf("bench: IRQ_STATUS write landed at axi edge %0d, not %0d", write_log[id].both_edge, target));
        end
        waiting_for = "irq for DONE";
        while (!(irq_rises > rises)) @(core_tick);
        // the status edge is the axi_clk edge at or one core cycle before the irq edge
        set_edge = irq_rise_cycle;
        if ((set_edge % 2) != axi_phase) set_edge--;
        if (trial == 0) begin
          set_offset = (set_edge - write_log[start_id].both_cycle) / 2;
          note($sformatf("DONE is set %0d axi_clk edges after the START handshake", set_offset));
        end else begin
          wait_cycles(6);
          read_reg(REG_IRQ_STATUS, data);
          effect_edge = write_log[id].both_cycle + 2 * latency;
          if (effect_edge <= set_edge && !data[0])
            fail($sformatf("DONE cleared by a write at core edge %0d, set at %0d", effect_edge, set_edge));
          if (effect_edge > set_edge && data[0])
            fail($sformatf("DONE not cleared by a write at core edge %0d, set at %0d", effect_edge, set_edge));
          if (effect_edge == set_edge) hits++;
        end
        poll_status(BUSY, 0, 200, "the end of the T = 0 run", data);
      end
      if (hits == 0) fail("bench: no write met the edge that sets DONE");
      write_reg(REG_IRQ_STATUS, 7);
      set_irq_enable(0);
      write_reg(REG_CONTROL, RELEASE);
    endtask

    task test_axi();
      logic [31:0] data;
      logic [12:0] unlisted[] = '{13'h030, 13'h034, 13'h0FC, 13'h188, 13'h18C, 13'h1FC, 13'h200, 13'h1000,
                                   13'h1010, 13'h1100, 13'h1FFC, 13'h0040, 13'h0080};
      logic [12:0] unaligned[] = '{13'h001, 13'h002, 13'h003, 13'h011, 13'h012, 13'h013, 13'h101, 13'h186};
      logic [3:0] partial[] = '{4'b0111, 4'b1110, 4'b0001, 4'b1000, 4'b0000, 4'b1011};
      logic [31:0] value;
      int ids[4];
      int read_id, write_id;

      note("read/write registers and their unlisted bits");
      expect_reg(REG_ID, ID_VALUE, "ID");
      expect_reg(REG_CONFIG, CONFIG_VALUE, "CONFIG");
      for (int i = 0; i < 3; i++) begin
        value = rand32();
        write_reg(REG_ITERATIONS, value);
        expect_reg(REG_ITERATIONS, value, "ITERATIONS write and read");
        value = rand32();
        write_reg(REG_INTERVAL, value);
        expect_reg(REG_INTERVAL, value, "INTERVAL write and read");
      end
      write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_reg(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE with every bit written");
      write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFA);
      expect_reg(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE written 0xFFFFFFFA");
      set_irq_enable(0);
      write_reg(REG_SETUP_INDEX, 32'hFFFF_FFFF);
      expect_reg(REG_SETUP_INDEX, 32'h0000_1F3F, "SETUP_INDEX with every bit written");
      write_reg(REG_SETUP_INDEX, 32'h0000_0A15);
      expect_reg(REG_SETUP_INDEX, 32'h0000_0A15, "SETUP_INDEX written 0xA15");
      write_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      expect_reg(REG_IRQ_STATUS, 0, "IRQ_STATUS after writing ones to clear bits");

      note("SLVERR on unlisted and unaligned addresses");
      write_reg(REG_ITERATIONS, 32'h0000_1234);
      write_reg(REG_INTERVAL, 32'h0000_0056);
      foreach (unlisted[i]) begin
        read_reg(unlisted[i], data, SLVERR);
        if (data !== 0) fail($sformatf("read of unlisted 0x%03h returned 0x%08h", unlisted[i], data));
        write_reg(unlisted[i], 32'hFFFF_FFFF, SLVERR);
      end
      foreach (unaligned[i]) begin
        read_reg(unaligned[i], data, SLVERR);
        if (data !== 0) fail($sformatf("read of unaligned 0x%03h returned 0x%08h", unaligned[i], data));
        write_reg(unaligned[i], 32'hFFFF_FFFF, SLVERR);
      end
      expect_reg(REG_ITERATIONS, 32'h0000_1234, "ITERATIONS after SLVERR writes");
      expect_reg(REG_INTERVAL, 32'h0000_0056, "INTERVAL after SLVERR writes");
      expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after SLVERR writes");
      expect_reg(REG_STATUS, 0, "STATUS after SLVERR writes");

      note("SLVERR on a partial write strobe");
      foreach (partial[i]) begin
        write_reg(REG_ITERATIONS, 32'hFFFF_FFFF, SLVERR, partial[i]);
        write_reg(REG_SETUP_INDEX, 32'h0000_1F00, SLVERR, partial[i]);
        write_reg(REG_IRQ_ENABLE, 32'h7, SLVERR, partial[i]);
        write_reg(REG_CONTROL, START, SLVERR, partial[i]);
      end
      expect_reg(REG_ITERATIONS, 32'h0000_1234, "ITERATIONS after partial writes");
      expect_reg(REG_SETUP_INDEX, 32'h0000_0A15, "SETUP_INDEX after partial writes");
      expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after partial writes");
      wait_cycles(40);
      expect_reg(REG_STATUS, 0, "STATUS after a partial START");
      expect_reg(REG_COMPLETED, 0, "COMPLETED after a partial START");

      note("write address before data, data before address, and both together");
      write_id = post_write(REG_ITERATIONS, 32'h0000_0011, 4'hF, 0, 4);
      wait_write(write_id);
      if (write_log[write_id].address_edge >= write_log[write_id].data_edge) fail("bench: address was not first");
      expect_reg(REG_ITERATIONS, 32'h11, "ITERATIONS written address first");
      write_id = post_write(REG_ITERATIONS, 32'h0000_0022, 4'hF, 5, 0);
      wait_write(write_id);
      if (write_log[write_id].data_edge >= write_log[write_id].address_edge) fail("bench: data was not first");
      expect_reg(REG_ITERATIONS, 32'h22, "ITERATIONS written data first");
      write_id = post_write(REG_INTERVAL, 32'h0000_0033);
      wait_write(write_id);
      if (write_log[write_id].data_edge != write_log[write_id].address_edge) fail("bench: address and data apart");
      expect_reg(REG_INTERVAL, 32'h33, "INTERVAL written in one edge");

      note("a second write and a second read wait for the response");
      bready_mode = 2;
      ids[0] = post_write(REG_ITERATIONS, 32'h44);
      ids[1] = post_write(REG_INTERVAL, 32'h55);
      ids[2] = post_write(REG_IRQ_ENABLE, 32'h4, 4'hF, 0, 2);
      wait_axi(8);
      if (aw_taken != ids[1] || w_taken != ids[1]) fail("a second write was accepted before the response");
      bready_mode = 0;
      wait_write(ids[2]);
      for (int i = 0; i < 2; i++)
        if (write_log[ids[i + 1]].both_edge <= write_log[ids[i]].response_edge)
          fail("a write was accepted before the previous response");
      expect_reg(REG_ITERATIONS, 32'h44, "ITERATIONS after back-pressure");
      expect_reg(REG_INTERVAL, 32'h55, "INTERVAL after back-pressure");
      expect_reg(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE after back-pressure");
      rready_mode = 2;
      ids[0] = post_read(REG_ITERATIONS);
      ids[1] = post_read(REG_INTERVAL);
      ids[2] = post_read(REG_ID);
      wait_axi(8);
      if (ar_taken != ids[1]) fail("a second read was accepted before the read data was taken");
      rready_mode = 0;
      wait_read(ids[2]);
      if (read_log[ids[0]].data !== 32'h44 || read_log[ids[1]].data !== 32'h55 || read_log[ids[2]].data !== ID_VALUE)
        fail("reads under back-pressure returned wrong data");

      note("a write and a read of one register at the same edge");
      write_id = post_write(REG_IRQ_ENABLE, 32'h1);
      read_id = post_read(REG_IRQ_ENABLE);
      wait_write(write_id);
      wait_read(read_id);
      if (read_log[read_id].address_edge != write_log[write_id].both_edge) fail("bench: read and write apart");
      if (read_log[read_id].data !== 32'h4) fail($sformatf("read at the write's edge returned 0x%0h, not the old 0x4",
                                                          read_log[read_id].data));
      expect_reg(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the same-edge write");
      write_id = post_write(REG_ITERATIONS, 32'h66);
      read_id = post_read(REG_ITERATIONS);
      wait_write(write_id);
      wait_read(read_id);
      if (read_log[read_id].data !== 32'h44) fail("ITERATIONS read at the write's edge did not return the old value");
      expect_reg(REG_ITERATIONS, 32'h66, "ITERATIONS after the same-edge write");
      set_irq_enable(0);

      note("RELEASE with no valid checkpoint");
      write_reg(REG_CONTROL, RELEASE);
      expect_reg(REG_STATUS, 0, "STATUS after RELEASE with nothing to release");

      // writes while BUSY
      load_table(random_modulus(1024));
      load_number(rand_bits(1024) % modulus);
      test_busy_writes();
      test_irq_collision();
    endtask

    task test_busy_writes();
      logic [31:0] data, completed;
      wide_t x;
      wide_t expected_residue;

      note("writes while BUSY");
      errors_expected = 1;
      write_reg(REG_SETUP_INDEX, 32'h0000_1F05);
      write_reg(REG_ITERATIONS, 16);
      write_reg(REG_INTERVAL, 0);
      write_reg(REG_IRQ_STATUS, 7);
      write_reg(REG_CONTROL, RELEASE);
      set_irq_enable(IRQ_ERROR);
      write_reg(REG_CONTROL, START);
      poll_status(BUSY, BUSY, 100, "BUSY", data);
      if (s_irq !== 1'b0) fail("irq high before any error");
      write_reg(REG_ITERATIONS, 3, SLVERR);
      expect_reg(REG_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS after a refused ITERATIONS write");
      wait_cycles(3);
      if (s_irq !== 1'b1) fail("irq low with ERROR set and enabled");
      write_reg(REG_IRQ_STATUS, IRQ_ERROR);
      wait_cycles(3);
      if (s_irq !== 1'b0) fail("irq high after ERROR was cleared");
      write_reg(REG_INTERVAL, 1, SLVERR);
      expect_reg(REG_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS after a refused INTERVAL write");
      write_reg(REG_IRQ_STATUS, IRQ_ERROR);
      write_reg(REG_SETUP_INDEX, 32'h0000_0000, SLVERR);
      expect_reg(REG_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS after a refused SETUP_INDEX write");
      write_reg(REG_IRQ_STATUS, IRQ_ERROR);
      write_reg(REG_SETUP_DATA, 32'h007F_FFFF, SLVERR);
      expect_reg(REG_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS after a refused SETUP_DATA write");
      write_reg(REG_IRQ_STATUS, IRQ_ERROR);
      expect_reg(REG_ITERATIONS, 16, "ITERATIONS after a refused write");
      expect_reg(REG_INTERVAL, 0, "INTERVAL after a refused write");
      expect_reg(REG_SETUP_INDEX, 32'h0000_1F05, "SETUP_INDEX after refused writes");
      read_reg(REG_COMPLETED, completed);
      write_reg(REG_CONTROL, START);
      wait_cycles(150);
      expect_reg(REG_STATUS, BUSY, "STATUS after START while BUSY");
      read_reg(REG_COMPLETED, data);
      if (data <= completed) fail($sformatf("START while BUSY restarted the run (COMPLETED %0d then %0d)", completed, data));
      expect_reg(REG_IRQ_STATUS, 0, "IRQ_STATUS after START while BUSY");
      set_irq_enable(0);
      poll_status(BUSY, 0, 2500, "the end of the run", data);
      expect_reg(REG_CHECKPOINT_INDEX, 16, "CHECKPOINT_INDEX after START while BUSY");
      expect_reg(REG_COMPLETED, 16, "COMPLETED after START while BUSY");
      read_checkpoint(x);
      expected_residue = power_mod(value_residue, 16, modulus);
      check_result(x, expected_residue, 16, "run with refused writes");
      value_residue = expected_residue;
      value_exact = x;

      note("START and RELEASE in one write");
      write_reg(REG_ITERATIONS, 2);
      write_reg(REG_IRQ_STATUS, 7);
      write_reg(REG_CONTROL, START | RELEASE);
      poll_status(VALID, VALID, 800, "the result of START with RELEASE", data);
      expect_reg(REG_CHECKPOINT_INDEX, 2, "CHECKPOINT_INDEX after START with RELEASE");
      poll_status(BUSY, 0, 100, "BUSY to fall", data);
      read_checkpoint(x);
      value_residue = power_mod(value_residue, 2, modulus);
      check_result(x, value_residue, 2, "run started with RELEASE");
      value_exact = x;

      note("reads of checkpoint words while the register fills and converts");
      write_reg(REG_ITERATIONS, 1);
      write_reg(REG_IRQ_STATUS, 7);
      write_reg(REG_CONTROL, START | RELEASE);
      for (int i = 0; i < 40; i++) begin
        read_reg(REG_CHECKPOINT + 13'(4 * (i % WORDS)), data);
        read_reg(REG_STATUS, data);
        if (data[1]) break;
      end
      poll_status(BUSY | VALID, VALID, 400, "the result", data);
      read_checkpoint(x);
      value_residue = power_mod(value_residue, 1, modulus);
      check_result(x, value_residue, 1, "run with reads during conversion");
      value_exact = x;
      write_reg(REG_IRQ_STATUS, 7);
      write_reg(REG_CONTROL, RELEASE);
      errors_expected = 0;
    endtask

    task test_setup();
      logic [31:0] data;
      int first;

      load_table(random_modulus(1024));

      note("a run that starts right behind its setup writes");
      for (int j = 0; j < COEFFS; j++) coefficient[j] = 23'(rand32());
      coefficient[COEFFS - 1][22] = 1'b0;
      first = write_posted;
      load_coefficients(17, 0);
      void'(post_write(REG_ITERATIONS, 0));
      void'(post_write(REG_INTERVAL, 0));
      void'(post_write(REG_IRQ_STATUS, 7));
      void'(post_write(REG_CONTROL, START | RELEASE));
      expect_all_okay(first, write_posted - 1, "setup writes followed by START");
      poll_status(BUSY | VALID, VALID, 400, "the T = 0 run", data);
      expect_reg(REG_CHECKPOINT_INDEX, 0, "CHECKPOINT_INDEX of T = 0");
      begin
        wide_t x;
        read_checkpoint(x);
        if (x !== value_exact) fail("T = 0 right behind the setup writes did not capture the value written");
      end
      write_reg(REG_CONTROL, RELEASE);
      run_checked(2, 0, "23-bit coefficients");
      run_checked(3, 2, "continued from the last result");

      // With x47 = 2^22 - 1, O(0) is 2^22 - 2 or 2^22 - 3 however the
      // product splits, so pass 1 folds entry 10. Only the hold-off after the
      // last setup write keeps the wrong slice 1 out of that fold.
      note("a run that starts right behind a table write to tile 0");
      for (int j = 0; j < COEFFS; j++) coefficient[j] = 23'(rand32()) & 23'h3FFFFF;
      coefficient[COEFFS - 1] = 23'h3FFFFF;
      load_coefficients(rand_range(0, COEFFS - 1));
      write_reg(REG_ITERATIONS, 2);
      write_reg(REG_INTERVAL, 0);
      write_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_CHECKPOINT | IRQ_ERROR);
      first = write_posted;
      void'(post_write(REG_SETUP_INDEX, (10 << 8) | 1));
      void'(post_write(REG_SETUP_DATA, 32'(~table_slice(fold_entry(modulus, 10), 1))));
      void'(post_write(REG_SETUP_INDEX, (10 << 8) | 1));
      void'(post_write(REG_SETUP_DATA, 32'(table_slice(fold_entry(modulus, 10), 1))));
      void'(post_write(REG_CONTROL, START | RELEASE));
      expect_all_okay(first, write_posted - 1, "a table write followed by START");
      poll_status(BUSY | VALID, VALID, 800, "the run behind the table write", data);
      begin
        wide_t x;
        read_checkpoint(x);
        value_residue = power_mod(value_residue, 2, modulus);
        check_result(x, value_residue, 2, "run behind a table write");
        value_exact = x;
      end
      write_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_CHECKPOINT);
      write_reg(REG_CONTROL, RELEASE);

      note("coefficient index wraps from 47 to 0");
      write_reg(REG_SETUP_INDEX, (TARGET_VALUE << 8) | 46);
      coefficient[46] = 23'(rand32());
      coefficient[47] = 23'(rand32()) & 23'h3FFFFF;
      coefficient[0] = 23'(rand32());
      write_reg(REG_SETUP_DATA, coefficient[46]);
      write_reg(REG_SETUP_DATA, coefficient[47]);
      write_reg(REG_SETUP_DATA, coefficient[0]);
      expect_reg(REG_SETUP_INDEX, (TARGET_VALUE << 8) | 1, "SETUP_INDEX after wrapping");

      // The rest of the value is the last result, whose coefficients are
      // unknown. Write them all to know it again.
      for (int j = 1; j < 46; j++) coefficient[j] = 23'(rand32());
      write_reg(REG_SETUP_INDEX, (TARGET_VALUE << 8) | 1);
      for (int j = 1; j < 46; j++) write_reg(REG_SETUP_DATA, coefficient[j]);
      expect_reg(REG_SETUP_INDEX, (TARGET_VALUE << 8) | 46, "SETUP_INDEX after 45 writes");
      value_exact = coefficients_value();
      value_residue = value_exact % modulus;

      note("table writes leave the value");
      first = write_posted;
      post_table_entry(0, fold_entry(modulus, 0));
      post_table_entry(TABLE_ENTRIES - 1, fold_entry(modulus, TABLE_ENTRIES - 1));
      expect_all_okay(first, write_posted - 1, "table entries written again");
      run_checked(0, 0, "T = 0 after table writes");

      note("coefficients above 47 and targets 26 to 30 write nothing");
      write_reg(REG_SETUP_INDEX, (TARGET_VALUE << 8) | 50);
      write_reg(REG_SETUP_DATA, 32'h007F_FFFF);
      expect_reg(REG_SETUP_INDEX, (TARGET_VALUE << 8) | 51, "SETUP_INDEX after a write to coefficient 50");
      write_reg(REG_SETUP_DATA, 32'h0055_5555);
      for (int target = 26; target <= 30; target++) begin
        first = write_posted;
        void'(post_write(REG_SETUP_INDEX, target << 8));
        for (int j = 0; j < COEFFS; j++) void'(post_write(REG_SETUP_DATA, rand32()));
        expect_all_okay(first, write_posted - 1, $sformatf("writes to target %0d", target));
      end
      expect_reg(REG_SETUP_INDEX, 30 << 8, "SETUP_INDEX after 48 writes");
      run_checked(0, 0, "T = 0 after writes that write nothing");
      run_checked(3, 0, "table after writes to targets 26 to 30");

      test_slice_zero_fold();
    endtask

    // Slice 0 of a valid table is 0, so only a table outside that rule puts
    // data on the fold rows of slice 0. With the value 48 * 2^1034 the only
    // overflow is O(1) = 48^2 = 2^11 + 2^8 and no sum reaches 2^22, so the
    // result is exactly slice 0 of entries 8 and 11 moved up to coefficient 45.
    task test_slice_zero_fold();
      int entries[2] = '{8, 11};
      logic [21:0] low_slice[2] = '{22'h0F_FFFF, 22'h0A_AAAA};
      logic [31:0] data;
      wide_t x, expected;
      int first;

      note("fold rows of slice 0, from entries 8 and 11 with only slice 0 set");
      first = write_posted;
      foreach (entries[i]) begin
        void'(post_write(REG_SETUP_INDEX, entries[i] << 8));
        for (int j = 0; j < COEFFS; j++) void'(post_write(REG_SETUP_DATA, j == 0 ? 32'(low_slice[i]) : 32'h0));
      end
      expect_all_okay(first, write_posted - 1, "the slice 0 entries");
      for (int j = 0; j < COEFFS; j++) coefficient[j] = '0;
      coefficient[COEFFS - 1] = 23'd48;
      load_coefficients(0);

      // check one squaring bit for bit
      write_reg(REG_ITERATIONS, 1);
      write_reg(REG_INTERVAL, 0);
      write_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_CHECKPOINT | IRQ_ERROR);
      write_reg(REG_CONTROL, START | RELEASE);
      poll_status(BUSY | VALID, VALID, 800, "the squaring with slice 0 rows", data);
      read_checkpoint(x);
      expected = (wide_t'(low_slice[0]) + wide_t'(low_slice[1])) << (DIGIT * 45);
      if (x !== expected)
        fail($sformatf("slice 0 rows: result is 0x%0h * 2^990 + 0x%0h, expected 0x%0h * 2^990", x >> (DIGIT * 45),
                       x & ((wide_t'(1) << (DIGIT * 45)) - 1), expected >> (DIGIT * 45)));
      write_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_CHECKPOINT);
      write_reg(REG_CONTROL, RELEASE);

      // restore the two entries and square a value again
      first = write_posted;
      foreach (entries[i]) post_table_entry(entries[i], fold_entry(modulus, entries[i]));
      expect_all_okay(first, write_posted - 1, "entries 8 and 11 restored");
      load_number(rand_bits(1024) % modulus);
      run_checked(2, 1, "after entries 8 and 11 are restored");
    endtask

    // Reset during traffic and runs, checked afterwards with the table and
    // value that reset does not clear.
    task test_reset();
      logic [31:0] data;
      int id, read_id;
      wide_t saved_residue;

      load_table(random_modulus(1024));
      load_number(rand_bits(1024) % modulus);
      run_checked(2, 0, "before any reset");

      note("reset after a finished run keeps the value and the table");
      saved_residue = value_residue;
      set_irq_enable(IRQ_DONE);
      pulse_reset(20, axi_phase == 0, "while idle");
      check_reset_values("after reset while idle");
      run_checked(2, 1, "continued after reset");

      note("reset during a run, with a write and a read in flight");
      write_reg(REG_ITERATIONS, 40);
      write_reg(REG_INTERVAL, 0);
      write_reg(REG_CONTROL, RELEASE);
      set_irq_enable(IRQ_DONE | IRQ_CHECKPOINT | IRQ_ERROR);
      write_reg(REG_CONTROL, START);
      waiting_for = "a few squarings";
      do read_reg(REG_COMPLETED, data); while (data < 3);
      write_reg(REG_ITERATIONS, 5, SLVERR);
      bready_mode = 2;
      rready_mode = 2;
      id = post_write(REG_IRQ_STATUS, 7);
      read_id = post_read(REG_STATUS);
      for (int i = 0; i < 8 && !(bvalid_waiting && rvalid_waiting); i++) wait_axi(1);
      if (!bvalid_waiting || !rvalid_waiting)
        fail($sformatf("bench: no response waiting before the reset (B %b, R %b)", bvalid_waiting, rvalid_waiting));
      pulse_reset(20, axi_phase == 1, "during a run with responses waiting");
      bready_mode = 0;
      rready_mode = 0;
      check_reset_values("after reset during a run");
      wait_cycles(300);
      expect_reg(REG_COMPLETED, 0, "COMPLETED 300 cycles after reset during a run");

      note("reset with a write address taken and its data not yet sent");
      load_number(rand_bits(1024) % modulus);
      write_reg(REG_SETUP_INDEX, 0);
      id = post_write(REG_SETUP_DATA, 32'h003F_FFFF, 4'hF, 0, 40);
      wait_axi(3);
      if (aw_taken <= id) fail("bench: the address was not taken");
      pulse_reset(20, axi_phase == 0, "during a write");
      expect_reg(REG_SETUP_INDEX, 0, "SETUP_INDEX after reset");
      run_checked(3, 2, "after reset during a write, table kept");

      note("reset with a checkpoint waiting unread");
      write_reg(REG_ITERATIONS, 6);
      write_reg(REG_INTERVAL, 2);
      write_reg(REG_IRQ_STATUS, 7);
      write_reg(REG_CONTROL, RELEASE | START);
      poll_status(STALLED, STALLED, 800, "STALLED", data);
      begin
        int write_first, read_first;
        note("an access in the first axi_clk cycle after reset");
        // Queue a read and a write during the reset. They must complete at the
        // first axi_clk edge after the one that samples rst_n high.
        fork
          pulse_reset(21, axi_phase == 1, "with a checkpoint held");
          begin
            waiting_for = "reset";
            while (!(master_reset)) @(core_tick);
            read_first = post_read(REG_ID);
            write_first = post_write(REG_IRQ_ENABLE, IRQ_ERROR);
          end
        join
        wait_read(read_first);
        wait_write(write_first);
        if (read_log[read_first].address_edge != reset_end_edge + 1)
          fail($sformatf("read after reset taken at axi edge %0d, reset ended at %0d", read_log[read_first].address_edge,
                         reset_end_edge));
        if (write_log[write_first].both_edge != reset_end_edge + 1)
          fail($sformatf("write after reset taken at axi edge %0d, reset ended at %0d", write_log[write_first].both_edge,
                         reset_end_edge));
        if (read_log[read_first].data !== ID_VALUE || read_log[read_first].resp !== OKAY)
          fail("the first read after reset returned a wrong ID");
        expect_reg(REG_IRQ_ENABLE, IRQ_ERROR, "IRQ_ENABLE written in the first cycle after reset");
        write_reg(REG_IRQ_ENABLE, 0);
        expect_reg(REG_STATUS, 0, "STATUS after reset with a checkpoint held");
      end
      load_number(rand_bits(1024) % modulus);
      run_checked(4, 2, "after reset with a checkpoint held");

      note("back-to-back minimum resets in both phases");
      for (int i = 0; i < 4; i++) begin
        pulse_reset(20 + (i / 2), i[0], "in a row");
        check_reset_values("after a minimum reset");
      end
      load_number(rand_bits(1024) % modulus);
      run_checked(2, 0, "after the resets");
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    task main();
      fail_count = 0;
      irq_before = 0;
      irq_rise_cycle = 0;
      irq_fall_cycle = 0;
      irq_rises = 0;
      irq_falls = 0;
      irq_must_be_low = 0;
      irq_low_from = 0;
      reset_seen_low = 0;
      reset_low_edge = 0;
      reset_low_cycle = 0;
      reset_end_edge = 0;
      protocol_armed = 0;
      write_posted = 0;
      aw_taken = 0;
      w_taken = 0;
      b_taken = 0;
      read_posted = 0;
      ar_taken = 0;
      r_taken = 0;
      both_edge = 0;
      b_latency = 0;
      bready_mode = 0;
      rready_mode = 0;
      skew_writes = 0;
      errors_expected = 0;
      value_exact_known = 0;
      value_residue = '0;
      value_exact = '0;
      modulus = 3;
      m_awaddr = 0;
      m_araddr = 0;
      m_wdata = 0;
      m_wstrb = 0;
      clear_slave_model();
      master_reset = 1;
      drive_idle();
      awaddr = 0;
      araddr = 0;
      wdata = 0;
      wstrb = 0;
      waiting_for = "the start";

      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 60000;
      if (!$value$plusargs("fails=%d", fail_limit)) fail_limit = 20;
      rng_state = {32'h9E3779B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      repeat (8) void'(rand32());
      note($sformatf("test %s, seed %0d, axi_clk phase %0d", test_name, seed, axi_phase));

      // power-up reset
      waiting_for = "power-up reset";
      repeat (rand_range(20, 23)) @(core_tick);
      #(rand_range(0, RESET_INPUT_PS - DRIVE_PS) * 0.001);
      rst_n = 1;
      while (!(!master_reset)) @(core_tick);
      irq_low(1, 0);
      check_reset_values("after power-up");

      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "extreme": test_extreme();
        "long": test_long();
        "checkpoint": test_checkpoint();
        "axi": test_axi();
        "setup": test_setup();
        "reset": test_reset();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_cycles(10);
      note($sformatf("done after %0d core cycles", core_cycle));
      if (fail_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d checks failed", fail_count);
      $finish;
    endtask

  endclass

  msu_tb_bench bench;

  // Give every input its first value here, outside the class. Verilator
  // missed the gated clocks when the class wrote them first.
  initial begin
    clk = 0;
    rst_n = 0;
    axi_clk_en = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    awaddr = 0;
    araddr = 0;
    wdata = 0;
    wstrb = 0;
    bench = new();
    fork
      bench.clock_loop();
    join_none
    bench.main();
  end

endmodule
