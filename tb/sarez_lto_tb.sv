`timescale 1ns/1ps

// Self-checking top-level testbench of sarez_lto
module sarez_lto_tb;

  import sarez_model_pkg::*;
  import sarez_lto_reference_pkg::*;

  localparam int LANES = 8;
  localparam int PHASES = 8191;
  localparam int BUS_WORDS = 40;
  localparam int ENGINES = 1;
  localparam real CORE_NS = 0.7092;
  localparam real DSP_NS = 0.7529;
  localparam real REG_NS = 4.0;
  localparam real ARM_NS = 2048.0 * CORE_NS;
  localparam real PLAN_NS = 1900.0;
  localparam real PERIOD_NS = 2.0 * DSP_NS * PHASES;
  localparam real RESET_NS = 32.0;
  localparam real POLL_NS = 400.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int MAX_PRINTED = 30;

  // The engine's schedule does not depend on the data, so every candidate takes this long
  localparam int CANDIDATE_CYCLES = 897;

  // Core edges from a lane's last sample to the end of a run with an empty list
  localparam int LIST_END_CYCLES = 10302;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_LANE_ENABLE = 12'h003;
  localparam logic [11:0] ADDR_PERIODS = 12'h004;
  localparam logic [11:0] ADDR_STRIDE = 12'h005;
  localparam logic [11:0] ADDR_LIST_LENGTH = 12'h006;
  localparam logic [11:0] ADDR_NOISE_RATIO = 12'h007;
  localparam logic [11:0] ADDR_CURSOR_DELAY = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h009;
  localparam logic [11:0] ADDR_PERF_CANDIDATE = 12'h00A;
  localparam logic [11:0] ADDR_PERF_LIST = 12'h00B;
  localparam logic [11:0] ADDR_RESULT = 12'h010;
  localparam logic [11:0] ADDR_MMSE = 12'h018;
  localparam logic [11:0] ADDR_LIST = 12'h800;

  localparam logic [34:0] ID_VALUE = 35'h05A7E0001;
  localparam logic [34:0] ALL_ONES = '1;

  typedef enum int {
    KIND_UNMAPPED,
    KIND_READ,
    KIND_WRITE,
    KIND_READ_WRITE,
    KIND_CLEAR
  } register_kind_t;

  typedef enum int {
    CAPTURE_OFF,
    CAPTURE_WAIT,
    CAPTURE_RUN,
    CAPTURE_DONE
  } capture_state_t;

  typedef enum int {
    PRESET_IDLE,
    PRESET_REQUEST,
    PRESET_ACKED,
    PRESET_DROP
  } preset_state_t;

  // Ports. The clocks keep their start values until their first rising edge, because a
  // clock driven low at 0 ns would make a falling edge there from a random start.
  logic            clk_core;
  logic            clk_dsp;
  logic            clk_reg;
  logic            rst_core_n;
  logic            rst_dsp_n;
  logic            rst_reg_n;
  logic [1279:0]   rx_data_in;
  logic [1279:0]   rx_data_out;
  logic [7:0]      lane_sample_valid;
  logic [63:0]     lane_sample;
  logic [103:0]    lane_phase;
  logic [7:0]      lane_preset_req;
  logic [279:0]    lane_preset_taps;
  logic [7:0]      lane_preset_ack;
  logic            reg_req;
  logic            reg_write;
  logic [11:0]     reg_addr;
  logic [34:0]     reg_wdata;
  logic            reg_ack;
  logic [34:0]     reg_rdata;
  logic            reg_error;
  logic            scan_en;
  logic [31:0]     scan_in;
  logic [31:0]     scan_out;

  // Levels that the bench steps set and the drivers below put on the pins
  logic            host_req = 0;
  logic            host_write = 0;
  logic [11:0]     host_addr = '0;
  logic [34:0]     host_wdata = '0;
  logic            host_rst_core_n = 0;
  logic            host_rst_dsp_n = 0;
  logic            host_rst_reg_n = 0;
  event            reset_change;

  sarez_lto dut (.*);

  // Run selection
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned stale_state = 64'h9E37_79B9_7F4A_7C15;

  // Reset ages in cycles of each clock
  int dsp_low_cycles = 0;
  int dsp_high_cycles = 0;
  int reg_high_cycles = 0;
  bit judge_dsp = 0;
  bit judge_reg = 0;

  // RX data bus
  logic [1279:0] bus_sent [2];
  int bus_count = 0;
  int bus_errors = 0;

  // Lane streams and the capture of what a lane averages
  bit             stream_on [LANES];
  int             stream_gap [LANES];
  int             stream_wait [LANES];
  int             stream_phase [LANES];
  int             stream_stride [LANES];
  bit             stream_junk [LANES];
  int             impulse_phase [LANES];
  int             phase_override [LANES];
  capture_state_t capture_state [LANES];
  real            capture_after [LANES];
  int             capture_periods [LANES];
  int             capture_period [LANES];
  int             capture_count [LANES];
  int             capture_key [LANES];
  int             capture_next_key [LANES];
  real            capture_end_time [LANES];
  int             capture_sums [LANES][PHASES];
  sarez_channel   channel [LANES];

  // Lane preset model
  preset_state_t  preset_state [LANES];
  int             preset_count [LANES];
  int             preset_ack_delay [LANES];
  int             preset_drop_delay [LANES];
  bit             preset_hold [LANES];
  bit             preset_expect [LANES];
  logic [34:0]    preset_expect_taps [LANES];
  logic [34:0]    preset_taps [LANES];
  logic [34:0]    preset_prev_taps [LANES];
  bit             preset_prev_req [LANES];
  bit             preset_taps_moved [LANES];
  bit             preset_ack [LANES];
  int             preset_rises [LANES];
  int             preset_done [LANES];
  int             preset_abandoned [LANES];
  int             preset_delivered [LANES];
  logic [34:0]    preset_done_taps [LANES];
  real            preset_rise_time [LANES];

  // Register port monitor
  bit          reg_prev_ack = 0;
  int          reg_acks = 0;
  logic [34:0] reg_ack_data = '0;
  logic        reg_ack_error = 0;
  int          reg_linger = 0;

  // Run control
  logic [7:0]  run_lanes = '0;
  int          run_length = 0;
  logic [15:0] run_noise = '0;
  logic [5:0]  run_cursor = '0;
  bit          run_lane_order = 0;
  bit          exp_ready [LANES];
  int          exp_best [LANES];
  logic [31:0] exp_mmse [LANES];
  bit          exp_invalid [LANES];
  int          rises_at_start [LANES];
  int          done_at_start [LANES];
  logic [7:0]  leftover_pending = '0;
  int          poll_lane = 0;
  bit          run_without_model = 0;

  // The last sample of a run held back to time the end of the run
  bit          hold_last [LANES] = '{default: 0};
  bit          release_last [LANES] = '{default: 0};
  real         core_rise = 0.0;
  real         reg_rise = 0.0;

  // Register shadow
  logic [34:0] shadow [12];
  logic [34:0] list_shadow [2048];
  bit          list_known [2048];
  logic [7:0]  exp_lane_done = '0;
  bit          exp_done = 0;
  bit          exp_busy = 0;
  logic [7:0]  exp_pending = '0;
  logic [23:0] exp_error = '0;
  logic [23:0] error_care = '1;
  logic [34:0] exp_result [LANES];
  logic [34:0] exp_mmse_reg [LANES];
  bit          perf_known = 1;

  // Register port host
  int host_hold = 0;
  bit host_eager = 0;

  // The bench steps are static methods of a class because the simulator inlines every call of a
  // module task, which made the bench too large to compile.
  class bench;

    static function int unsigned plusarg_seed();
      int unsigned value = 1;
      void'($value$plusargs("seed=%d", value));
      return value;
    endfunction

    static function real clock_offset(int index);
      longint unsigned mixed = mix64(64'(plusarg_seed()) * 64'd7 + 64'(index));
      return 0.05 + real'(mixed % 64'd900) / 1000.0;
    endfunction

    static function void fail(string message);
      error_count++;
      if (error_count <= MAX_PRINTED)
        $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    endfunction

    static function void note(string message);
      $display("%0.3f ns [%s] %s", $realtime, test_name, message);
    endfunction

    static task finish_bench();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
        $error("bench failed");
      end
      $finish;
    endtask

    static function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    static function int random_range(int low, int high);
      return low + int'(next_random() % 32'(high - low + 1));
    endfunction

    // Values for idle lane cycles, from a generator of their own so that list contents
    // do not depend on how long a run takes
    static function longint unsigned stale_word();
      stale_state = mix64(stale_state + 64'd1);
      return stale_state;
    endfunction

    static function int wrap_phase(longint value);
      longint folded = value % longint'(PHASES);
      if (folded < 0)
        folded += PHASES;
      return int'(folded);
    endfunction

    static function void sample_step(int l, output logic valid, output logic [7:0] sample,
                                        output logic [12:0] phase);
      int current;
      int value;
      valid = 0;
      sample = 8'(stale_word());
      phase = 13'(stale_word());
      if (!stream_on[l])
        return;
      if (stream_wait[l] > 0) begin
        stream_wait[l]--;
        return;
      end
      if (hold_last[l] && !release_last[l] && capture_state[l] == CAPTURE_RUN
          && capture_period[l] == capture_periods[l] - 1 && capture_count[l] == PHASES - 1)
        return;
      stream_wait[l] = stream_gap[l] - 1;
      valid = 1;

      if (stream_junk[l]) begin
        phase = 13'(stale_word() >> 20);
        return;
      end

      current = stream_phase[l];
      stream_phase[l] = wrap_phase(longint'(current) + stream_stride[l]);
      if (phase_override[l] >= 0) begin
        current = phase_override[l];
        phase_override[l] = -1;
      end
      phase = 13'(current);

      if (capture_state[l] == CAPTURE_WAIT && current == 0 && $realtime >= capture_after[l]) begin
        capture_state[l] = CAPTURE_RUN;
        capture_period[l] = 0;
        capture_count[l] = 0;
      end
      if (capture_state[l] != CAPTURE_RUN)
        return;

      if (impulse_phase[l] >= 0)
        value = current == impulse_phase[l] && capture_period[l] == 0 ? 1 : 0;
      else
        value = channel[l].sample(capture_key[l] + capture_period[l], current);
      sample = 8'(value);
      capture_sums[l][current] += value;
      capture_count[l]++;
      if (capture_count[l] == PHASES) begin
        capture_count[l] = 0;
        capture_period[l]++;
        if (capture_period[l] == capture_periods[l]) begin
          capture_state[l] = CAPTURE_DONE;
          capture_end_time[l] = $realtime;
        end
      end
    endfunction

    static function void preset_step(int l);
      logic req = lane_preset_req[l];
      logic [34:0] taps = lane_preset_taps[35 * l +: 35];

      if (!judge_dsp) begin
        preset_prev_req[l] = req;
        preset_prev_taps[l] = taps;
        return;
      end

      if (!rst_dsp_n) begin
        // The lane shares the DSP reset, so it drops its acknowledge too
        if (preset_state[l] == PRESET_REQUEST || preset_state[l] == PRESET_ACKED)
          preset_abandoned[l]++;
        preset_state[l] = PRESET_IDLE;
        preset_ack[l] = 0;
        preset_taps_moved[l] = 0;
        if (req !== 1'b0 && dsp_low_cycles >= 4)
          fail($sformatf("lane %0d request is %b during the DSP reset", l, req));
      end else if (dsp_high_cycles <= 2) begin
        preset_taps_moved[l] = 0;
        if (req !== 1'b0)
          fail($sformatf("lane %0d request is %b as the DSP reset ends", l, req));
      end else begin
        if (req !== 1'b0 && req !== 1'b1)
          fail($sformatf("lane %0d request is unknown", l));

        if (preset_taps_moved[l] && !(req === 1'b1 && !preset_prev_req[l]))
          fail($sformatf("lane %0d taps changed without a request in the next cycle", l));
        preset_taps_moved[l] = 0;

        case (preset_state[l])
          PRESET_IDLE: begin
            if (req === 1'b1) begin
              if (taps !== preset_prev_taps[l])
                fail($sformatf("lane %0d taps %h were not stable in the cycle before the request (%h)",
                               l, taps, preset_prev_taps[l]));
              if (!preset_expect[l])
                fail($sformatf("lane %0d unexpected preset request with taps %h", l, taps));
              else if (taps !== preset_expect_taps[l])
                fail($sformatf("lane %0d preset taps %h, expected %h", l, taps, preset_expect_taps[l]));
              preset_taps[l] = taps;
              preset_rises[l]++;
              preset_rise_time[l] = $realtime;
              preset_count[l] = 0;
              preset_state[l] = PRESET_REQUEST;
            end else if (taps !== preset_prev_taps[l]) begin
              preset_taps_moved[l] = 1;
            end
          end
          PRESET_REQUEST: begin
            if (req !== 1'b1) begin
              fail($sformatf("lane %0d request fell before the acknowledge", l));
              preset_state[l] = PRESET_IDLE;
            end else begin
              if (taps !== preset_taps[l])
                fail($sformatf("lane %0d taps changed from %h to %h during the transfer", l, preset_taps[l], taps));
              preset_count[l]++;
            end
          end
          PRESET_ACKED: begin
            if (req === 1'b1) begin
              if (taps !== preset_taps[l])
                fail($sformatf("lane %0d taps changed from %h to %h while acknowledged", l, preset_taps[l], taps));
            end else begin
              preset_done[l]++;
              preset_done_taps[l] = preset_taps[l];
              if (preset_expect[l] && preset_taps[l] === preset_expect_taps[l])
                preset_expect[l] = 0;
              preset_count[l] = 0;
              preset_state[l] = PRESET_DROP;
            end
          end
          PRESET_DROP: begin
            if (req !== 1'b0)
              fail($sformatf("lane %0d request rose before the acknowledge fell", l));
            preset_count[l]++;
          end
          default: ;
        endcase

        // Lane side of the handshake
        if (preset_state[l] == PRESET_REQUEST && !preset_hold[l] && preset_count[l] >= preset_ack_delay[l]) begin
          preset_ack[l] = 1;
          preset_delivered[l]++;
          preset_state[l] = PRESET_ACKED;
        end
        if (preset_state[l] == PRESET_DROP && preset_count[l] >= preset_drop_delay[l]) begin
          preset_ack[l] = 0;
          preset_state[l] = PRESET_IDLE;
        end
      end

      preset_prev_req[l] = req;
      preset_prev_taps[l] = taps;
    endfunction

    static function register_kind_t register_kind(logic [11:0] addr);
      if (addr >= ADDR_LIST)
        return KIND_READ_WRITE;
      if (addr >= ADDR_RESULT && addr < ADDR_MMSE + 8)
        return KIND_READ;
      case (addr)
        ADDR_ID, ADDR_STATUS, ADDR_PERF_CANDIDATE, ADDR_PERF_LIST: return KIND_READ;
        ADDR_CONTROL: return KIND_WRITE;
        ADDR_ERROR: return KIND_CLEAR;
        ADDR_LANE_ENABLE, ADDR_PERIODS, ADDR_STRIDE, ADDR_LIST_LENGTH,
        ADDR_NOISE_RATIO, ADDR_CURSOR_DELAY: return KIND_READ_WRITE;
        default: return KIND_UNMAPPED;
      endcase
    endfunction

    static function logic [34:0] field_mask(logic [11:0] addr);
      if (addr >= ADDR_LIST)
        return ALL_ONES;
      case (addr)
        ADDR_LANE_ENABLE: return 35'hFF;
        ADDR_PERIODS: return 35'h7FF;
        ADDR_STRIDE: return 35'h1FFF;
        ADDR_LIST_LENGTH: return 35'hFFF;
        ADDR_NOISE_RATIO: return 35'hFFFF;
        ADDR_CURSOR_DELAY: return 35'h3F;
        ADDR_ERROR: return 35'hFF_FFFF;
        default: return '0;
      endcase
    endfunction

    static function void shadow_reset();
      foreach (shadow[a])
        shadow[a] = '0;
      shadow[ADDR_ID] = ID_VALUE;
      shadow[ADDR_LANE_ENABLE] = 35'hFF;
      shadow[ADDR_STRIDE] = 35'd160;
      shadow[ADDR_NOISE_RATIO] = 35'h148;
      shadow[ADDR_CURSOR_DELAY] = 35'd24;
      exp_lane_done = '0;
      exp_done = 0;
      exp_busy = 0;
      exp_pending = '0;
      exp_error = '0;
      error_care = '1;
      foreach (exp_result[l]) begin
        exp_result[l] = '0;
        exp_mmse_reg[l] = '0;
      end
      perf_known = 1;
    endfunction

    static function logic [34:0] expected_status();
      return {11'd0, exp_lane_done, exp_pending, 6'd0, exp_done, exp_busy};
    endfunction

    static function int list_length_in_use();
      int length = int'(shadow[ADDR_LIST_LENGTH]);
      return length > 2048 ? 2048 : length;
    endfunction

    static task reg_access(input bit write, input logic [11:0] addr, input logic [34:0] data,
                              output logic [34:0] rdata, output bit error, output bit acked);
      int cycles = 0;
      if (!host_eager)
        @(negedge clk_reg);
      while (reg_ack === 1'b1 && rst_reg_n) begin
        @(negedge clk_reg);
        cycles++;
        if (cycles > 50) begin
          fail("reg_ack of the previous access did not fall");
          finish_bench();
        end
      end
      host_req = 1;
      host_write = write;
      host_addr = addr;
      host_wdata = data;
      reg_acks = 0;
      acked = 0;
      error = 0;
      rdata = '0;
      cycles = 0;
      forever begin
        @(negedge clk_reg);
        if (!rst_reg_n)
          break;
        if (reg_ack === 1'b1) begin
          acked = 1;
          rdata = reg_rdata;
          error = reg_error;
          break;
        end
        cycles++;
        if (cycles > 250) begin
          fail($sformatf("no reg_ack for %s of 0x%03h", write ? "a write" : "a read", addr));
          finish_bench();
        end
      end

      if (acked) begin
        if (error !== 1'b0 && error !== 1'b1)
          fail($sformatf("reg_error is unknown at 0x%03h", addr));
        if ((write || error) && rdata !== '0)
          fail($sformatf("reg_rdata is %h for a %s at 0x%03h, expected 0", rdata,
                         write ? "write" : "refused read", addr));
        repeat (host_hold) @(negedge clk_reg);
        host_hold = random_range(0, 2);
      end
      host_req = 0;
      host_write = next_random() % 2 == 1;
      host_addr = 12'(next_random());
      host_wdata = {3'(next_random()), 32'(next_random())};

      cycles = 0;
      while (acked && rst_reg_n) begin
        @(negedge clk_reg);
        if (reg_ack === 1'b0)
          break;
        cycles++;
        if (cycles > 50) begin
          fail($sformatf("reg_ack did not fall after the access to 0x%03h", addr));
          finish_bench();
        end
      end
    endtask

    static task write_reg_expect(logic [11:0] addr, logic [34:0] data, bit expect_error);
      logic [34:0] rdata;
      bit error;
      bit acked;
      reg_access(1, addr, data, rdata, error, acked);
      if (!acked)
        fail($sformatf("write to 0x%03h was not acknowledged", addr));
      else if (error !== expect_error)
        fail($sformatf("write of %h to 0x%03h ended with reg_error %b, expected %b", data, addr, error, expect_error));
      if (acked && !error && !expect_error) begin
        if (addr >= ADDR_LIST) begin
          list_shadow[addr - ADDR_LIST] = data;
          list_known[addr - ADDR_LIST] = 1;
        end else if (register_kind(addr) == KIND_READ_WRITE) begin
          shadow[addr] = data & field_mask(addr);
        end else if (addr == ADDR_ERROR) begin
          exp_error &= ~data[23:0];
        end
      end
    endtask

    static task write_reg(logic [11:0] addr, logic [34:0] data);
      write_reg_expect(addr, data, 0);
    endtask

    static task read_reg_raw(logic [11:0] addr, output logic [34:0] rdata, output bit error);
      bit acked;
      reg_access(0, addr, '0, rdata, error, acked);
      if (!acked)
        fail($sformatf("read of 0x%03h was not acknowledged", addr));
    endtask

    static task read_reg(logic [11:0] addr, output logic [34:0] rdata);
      bit error;
      read_reg_raw(addr, rdata, error);
      if (error)
        fail($sformatf("read of 0x%03h ended with reg_error", addr));
    endtask

    static task read_reg_expect(logic [11:0] addr, logic [34:0] expected, string what = "");
      logic [34:0] rdata;
      read_reg(addr, rdata);
      if (rdata !== expected)
        fail($sformatf("%s 0x%03h read %h, expected %h", what, addr, rdata, expected));
    endtask

    static task read_reg_refused(logic [11:0] addr);
      logic [34:0] rdata;
      bit error;
      read_reg_raw(addr, rdata, error);
      if (error !== 1'b1)
        fail($sformatf("read of 0x%03h was served, expected reg_error", addr));
    endtask

    static task check_status(string what);
      read_reg_expect(ADDR_STATUS, expected_status(), {"STATUS ", what});
    endtask

    static task check_error_register(string what);
      logic [34:0] rdata;
      read_reg(ADDR_ERROR, rdata);
      if (rdata[34:24] !== '0 || ((rdata[23:0] ^ exp_error) & error_care) !== '0)
        fail($sformatf("ERROR %s read %h, expected %h (bits compared %h)", what, rdata, exp_error, error_care));
    endtask

    static task check_register_file(string what);
      logic [34:0] rdata;
      bit error;
      for (int a = 0; a < 32; a++) begin
        logic [11:0] addr = 12'(a);
        case (register_kind(addr))
          KIND_UNMAPPED: begin
            read_reg_raw(addr, rdata, error);
            if (error !== 1'b1)
              fail($sformatf("%s: read of unmapped 0x%03h was served", what, addr));
          end
          KIND_WRITE: read_reg_expect(addr, '0, what);
          KIND_CLEAR: check_error_register(what);
          default: begin
            if (addr == ADDR_STATUS)
              read_reg_expect(addr, expected_status(), {what, " STATUS"});
            else if (addr >= ADDR_RESULT && addr < ADDR_MMSE)
              read_reg_expect(addr, exp_result[addr - ADDR_RESULT], {what, " RESULT"});
            else if (addr >= ADDR_MMSE)
              read_reg_expect(addr, exp_mmse_reg[addr - ADDR_MMSE], {what, " MMSE"});
            else if (addr == ADDR_PERF_CANDIDATE || addr == ADDR_PERF_LIST) begin
              if (perf_known)
                read_reg_expect(addr, '0, what);
            end else
              read_reg_expect(addr, shadow[addr], what);
          end
        endcase
      end
    endtask

    static task configure(logic [7:0] lanes, int periods, int stride, int list_length,
                             int noise_ratio, int cursor_delay);
      write_reg(ADDR_LANE_ENABLE, 35'(lanes));
      write_reg(ADDR_PERIODS, 35'(periods - 1));
      write_reg(ADDR_STRIDE, 35'(stride));
      write_reg(ADDR_LIST_LENGTH, 35'(list_length));
      write_reg(ADDR_NOISE_RATIO, 35'(noise_ratio));
      write_reg(ADDR_CURSOR_DELAY, 35'(cursor_delay));
      for (int l = 0; l < LANES; l++)
        stream_stride[l] = stride;
    endtask

    static task write_list(logic [34:0] entries [$]);
      foreach (entries[i])
        write_reg(ADDR_LIST + 12'(i), entries[i]);
    endtask

    // Candidates
    // Full swing: the magnitudes add up to 63, so the shape and not the energy decides
    static function logic [34:0] random_candidate();
      int tap [5];
      tap[0] = -random_range(0, 10);
      tap[2] = -random_range(0, 18);
      tap[3] = random_range(-4, 4);
      tap[4] = random_range(-3, 3);
      tap[1] = 63 + tap[0] + tap[2] - (tap[3] < 0 ? -tap[3] : tap[3]) - (tap[4] < 0 ? -tap[4] : tap[4]);
      return pack_taps(tap);
    endfunction

    // A full-swing candidate whose energy (sum of squared taps) lies in a narrow band, so that
    // its shape alone ranks it against the others
    static function logic [34:0] banded_candidate();
      logic [34:0] taps;
      int          tap [5];
      int          energy;
      do begin
        taps = random_candidate();
        decode_taps(taps, tap);
        energy = 0;
        foreach (tap[j])
          energy += tap[j] * tap[j];
      end while (energy < 2100 || energy > 2250);
      return taps;
    endfunction

    static function void shuffle(ref logic [34:0] entries [$]);
      for (int i = entries.size() - 1; i > 0; i--) begin
        int j = random_range(0, i);
        logic [34:0] held = entries[i];
        entries[i] = entries[j];
        entries[j] = held;
      end
    endfunction

    static function void random_list(int length, ref logic [34:0] entries [$]);
      entries.delete();
      for (int i = 0; i < length; i++)
        entries.push_back(random_candidate());
    endfunction

    // Channels
    static function void make_channel(int l);
      real shape [];
      real jitter = real'(random_range(0, 8)) * 0.05;
      shape = new[17];
      foreach (shape[j])
        shape[j] = 0.0;
      shape[8] = 0.3 + 0.1 * real'(l % 3);
      shape[9] = -1.5 - 0.3 * real'(l % 4) - jitter;
      shape[10] = 14.0 - 0.5 * real'(l) + jitter;
      shape[11] = 5.0 + 0.6 * real'(l);
      shape[12] = 2.2 + 0.3 * real'(l) - jitter;
      shape[13] = 1.0 + 0.2 * real'(l % 5);
      shape[14] = 0.5;
      shape[15] = 0.3;
      shape[16] = -0.2;
      channel[l] = new(shape, 1.5, 64'(seed) * 64'd16 + 64'(l));
    endfunction

    // Lane control, applied between DSP edges
    static task lane_stream(int l, bit on, int gap = 2);
      @(posedge clk_dsp);
      stream_on[l] = on;
      stream_gap[l] = gap;
      stream_wait[l] = 0;
    endtask

    static function void plan_phase_zero(int l, real delay_ns);
      int steps = int'(delay_ns / (real'(stream_gap[l]) * DSP_NS));
      stream_phase[l] = wrap_phase(-longint'(steps) * stream_stride[l]);
    endfunction

    static function void arm_capture(int l, int periods, real after_ns);
      capture_state[l] = CAPTURE_WAIT;
      capture_after[l] = $realtime + after_ns;
      capture_periods[l] = periods;
      capture_key[l] = capture_next_key[l];
      capture_next_key[l] += 64;
      for (int p = 0; p < PHASES; p++)
        capture_sums[l][p] = 0;
    endfunction

    // Phase 0 goes out about delay_ns from now, and the lane is summed from the first phase 0
    // that follows the shortest possible arming
    static task lane_restart(int l, real delay_ns = PLAN_NS);
      @(posedge clk_dsp);
      plan_phase_zero(l, delay_ns);
      arm_capture(l, int'(shadow[ADDR_PERIODS]) + 1, ARM_NS);
    endtask

    // One sample breaks the phase order (phase 8191 or a skipped phase), then the stream jumps
    // to a new plan for phase 0
    static task lane_break(int l, bit invalid_phase);
      @(posedge clk_dsp);
      if (invalid_phase)
        phase_override[l] = 8191;
      else
        phase_override[l] = wrap_phase(longint'(stream_phase[l]) + stream_stride[l]);
      plan_phase_zero(l, PLAN_NS);
      stream_phase[l] = wrap_phase(longint'(stream_phase[l]) - stream_stride[l]);
      arm_capture(l, int'(shadow[ADDR_PERIODS]) + 1, ARM_NS);
    endtask

    static task wait_capture(int l, capture_state_t state, real timeout_ns);
      real deadline = $realtime + timeout_ns;
      while (capture_state[l] != state) begin
        @(posedge clk_dsp);
        if ($realtime > deadline) begin
          fail($sformatf("lane %0d capture did not reach state %0d", l, state));
          finish_bench();
        end
      end
    endtask

    // Resets
    static function void drive_resets(bit core_n, bit dsp_n, bit register_n);
      host_rst_core_n = core_n;
      host_rst_dsp_n = dsp_n;
      host_rst_reg_n = register_n;
      -> reset_change;
    endfunction

    static task set_resets(bit core, bit dsp, bit register);
      drive_resets(host_rst_core_n && !core, host_rst_dsp_n && !dsp, host_rst_reg_n && !register);
    endtask

    static task release_resets();
      drive_resets(1, 1, 1);
    endtask

    static function void core_reset_effects();
      shadow_reset();
      for (int l = 0; l < LANES; l++)
        capture_state[l] = CAPTURE_OFF;
    endfunction

    static task pulse_reset(bit core, bit dsp, bit register, real length_ns);
      set_resets(core, dsp, register);
      #(length_ns);
      release_resets();
      if (core)
        core_reset_effects();
    endtask

    // Gives the core and DSP domains time to leave their synchronized resets
    static task wait_reset_ended();
      repeat (3) @(posedge clk_core);
      repeat (3) @(posedge clk_dsp);
    endtask

    static function void compute_expectation(int l);
      sums_t       sums;
      pulse_t      h;
      autocorr_t   r;
      logic [31:0] mmse [];
      bit          invalid [];

      for (int p = 0; p < PHASES; p++)
        sums[p] = capture_sums[l][p];
      lane_reference::pulse_of_sums(sums, h, r);
      mmse = new[run_length];
      invalid = new[run_length];
      exp_invalid[l] = 0;
      for (int i = 0; i < run_length; i++) begin
        if (!list_known[i])
          fail($sformatf("list entry %0d was never written", i));
        mmse[i] = lane_reference::cost(h, r, list_shadow[i], run_noise, run_cursor);
        invalid[i] = mmse[i] == MMSE_INVALID;
        if (invalid[i])
          exp_invalid[l] = 1;
      end
      exp_best[l] = best(mmse, invalid);
      if (exp_best[l] >= 0) begin
        exp_mmse[l] = mmse[exp_best[l]];
        preset_expect_taps[l] = list_shadow[exp_best[l]];
        preset_expect[l] = 1;
        exp_result[l] = {1'b1, 23'd0, 11'(exp_best[l])};
        exp_mmse_reg[l] = {3'd0, exp_mmse[l]};
      end else begin
        exp_mmse[l] = '0;
        exp_result[l] = '0;
        exp_mmse_reg[l] = '0;
      end
      if (exp_invalid[l])
        exp_error[16 + l] = 1;
      exp_ready[l] = 1;
    endfunction

    static function void prepare_expectations();
      for (int l = 0; l < LANES; l++)
        if (run_lanes[l] && !exp_ready[l] && !run_without_model && capture_state[l] == CAPTURE_DONE)
          compute_expectation(l);
    endfunction

    static task start_run(logic [7:0] lanes);
      run_lanes = lanes;
      run_length = list_length_in_use();
      run_noise = 16'(shadow[ADDR_NOISE_RATIO]);
      run_cursor = 6'(shadow[ADDR_CURSOR_DELAY]);
      for (int l = 0; l < LANES; l++) begin
        exp_ready[l] = 0;
        exp_result[l] = '0;
        exp_mmse_reg[l] = '0;
        rises_at_start[l] = preset_rises[l];
        done_at_start[l] = preset_done[l];
        if (lanes[l])
          lane_restart(l, PLAN_NS + 37.0 * real'(l));
      end
      exp_lane_done = '0;
      exp_done = 0;
      exp_busy = 1;
      perf_known = 0;
      write_reg(ADDR_CONTROL, 35'd1);
    endtask

    static task check_status_in_run(logic [34:0] status, logic [7:0] seen_before, string what);
      logic [7:0] done_lanes = status[23:16];
      logic [7:0] pending = status[15:8];
      if (status[34:24] !== '0 || status[7:2] !== '0)
        fail($sformatf("STATUS %s has unused bits set: %h", what, status));
      if (status[0] && status[1])
        fail($sformatf("STATUS %s has busy and done together: %h", what, status));
      if (!status[0] && !status[1])
        fail($sformatf("STATUS %s is neither busy nor done during a run: %h", what, status));
      if ((done_lanes & ~run_lanes) !== '0)
        fail($sformatf("STATUS %s lane_done %h outside the enabled lanes %h", what, done_lanes, run_lanes));
      if ((seen_before & ~done_lanes) !== '0)
        fail($sformatf("STATUS %s lane_done fell from %h to %h", what, seen_before, done_lanes));
      if ((pending & ~(done_lanes | leftover_pending)) !== '0)
        fail($sformatf("STATUS %s preset_pending %h for lanes not done (%h)", what, pending, done_lanes));
      if (status[1] && done_lanes !== run_lanes)
        fail($sformatf("STATUS %s done with lane_done %h, expected %h", what, done_lanes, run_lanes));
      if (run_lane_order)
        for (int l = 1; l < LANES; l++)
          if (done_lanes[l] && !done_lanes[l - 1])
            fail($sformatf("STATUS %s lane %0d done before lane %0d", what, l, l - 1));
    endtask

    static task wait_run_done(real timeout_ns);
      real deadline = $realtime + timeout_ns;
      logic [34:0] status;
      logic [34:0] result;
      logic [7:0] seen = '0;
      int lane;
      forever begin
        #(POLL_NS);
        prepare_expectations();

        // RESULT of a lane is 0 until lane_done shows, and final once it has shown
        lane = poll_lane;
        poll_lane = (poll_lane + 1) % LANES;
        read_reg(ADDR_RESULT + 12'(lane), result);
        read_reg(ADDR_STATUS, status);
        check_status_in_run(status, seen, "during the run");
        if (!status[16 + lane] && result !== '0)
          fail($sformatf("RESULT[%0d] is %h before the lane is done", lane, result));
        if (seen[lane] && exp_ready[lane] && result !== exp_result[lane])
          fail($sformatf("RESULT[%0d] is %h after the lane is done, expected %h", lane, result, exp_result[lane]));
        for (int l = 0; l < LANES; l++)
          if (status[16 + l] && run_lanes[l] && !exp_ready[l])
            fail($sformatf("lane %0d done before its last sample was sent", l));
        seen = status[23:16];
        if (status[1])
          break;
        if ($realtime > deadline) begin
          fail($sformatf("run not done after %0.0f ns, STATUS %h", timeout_ns, status));
          finish_bench();
        end
      end
      prepare_expectations();
      exp_busy = 0;
      exp_done = 1;
      exp_lane_done = run_lanes;
    endtask

    // A lane that sends less often than every other cycle stretches its periods
    static function real period_length_ns();
      int gap = 2;
      for (int l = 0; l < LANES; l++)
        if (stream_on[l] && stream_gap[l] > gap)
          gap = stream_gap[l];
      return PERIOD_NS * real'(gap) / 2.0;
    endfunction

    static function real run_timeout(int lanes, int periods, int length);
      return 4000.0 + PLAN_NS + real'(periods) * period_length_ns() + real'(lanes) * 9000.0
             + real'(lanes) * real'((length + ENGINES - 1) / ENGINES) * 1100.0;
    endfunction

    static task check_results(string what);
      for (int l = 0; l < LANES; l++)
        if (run_lanes[l] && exp_ready[l])
          note($sformatf("%s: lane %0d expects RESULT %h MMSE %h of %0d candidates", what, l,
                         exp_result[l], exp_mmse_reg[l], run_length));
      for (int l = 0; l < LANES; l++) begin
        read_reg_expect(ADDR_RESULT + 12'(l), exp_result[l], {what, " RESULT"});
        read_reg_expect(ADDR_MMSE + 12'(l), exp_mmse_reg[l], {what, " MMSE"});
      end
      check_error_register(what);
    endtask

    // Waits for every lane of the run to finish its preset transfer
    static task wait_presets(string what, real timeout_ns = 3000.0);
      real deadline = $realtime + timeout_ns;
      for (int l = 0; l < LANES; l++) begin
        if (!run_lanes[l] || run_length == 0 || !exp_ready[l])
          continue;
        while (preset_done[l] == done_at_start[l] || preset_state[l] != PRESET_IDLE) begin
          @(posedge clk_dsp);
          if ($realtime > deadline) begin
            fail($sformatf("%s: lane %0d preset transfer did not finish", what, l));
            return;
          end
        end
        if (preset_done[l] != done_at_start[l] + 1)
          fail($sformatf("%s: lane %0d finished %0d preset transfers, expected 1", what, l,
                         preset_done[l] - done_at_start[l]));
        if (preset_done_taps[l] !== exp_taps_of(l))
          fail($sformatf("%s: lane %0d received taps %h, expected %h", what, l, preset_done_taps[l], exp_taps_of(l)));
      end
      #200.0;
      exp_pending = '0;
      check_status({what, " after the presets"});
    endtask

    static function logic [34:0] exp_taps_of(int l);
      return exp_best[l] >= 0 ? list_shadow[exp_best[l]] : '0;
    endfunction

    static task check_no_presets(string what);
      for (int l = 0; l < LANES; l++)
        if (preset_rises[l] != rises_at_start[l])
          fail($sformatf("%s: lane %0d raised %0d preset requests, expected none", what, l,
                         preset_rises[l] - rises_at_start[l]));
    endtask

    // Clears every error bit and checks that it reads 0
    static task clear_errors(string what);
      write_reg(ADDR_ERROR, 35'hFF_FFFF);
      exp_error = '0;
      error_care = '1;
      check_error_register({what, " after clearing"});
    endtask

    // Throughput registers against the list and the time seen at the ports
    static task check_perf(int last_lane, bit print_figures);
      logic [34:0] candidate;
      logic [34:0] list;
      real gap_cycles;
      int rounds = (run_length + ENGINES - 1) / ENGINES;
      read_reg(ADDR_PERF_CANDIDATE, candidate);
      read_reg(ADDR_PERF_LIST, list);
      if (print_figures) begin
        $display("FIGURE candidate_cycles %0d", candidate);
        $display("FIGURE list_cycles %0d", list);
      end
      if (candidate[34:11] !== '0 || list[34:20] !== '0)
        fail($sformatf("PERF registers have unused bits set: %h %h", candidate, list));
      if (candidate != CANDIDATE_CYCLES)
        fail($sformatf("PERF_CANDIDATE is %0d, expected %0d", candidate, CANDIDATE_CYCLES));
      if (list < candidate)
        fail($sformatf("PERF_LIST %0d is below PERF_CANDIDATE %0d", list, candidate));
      if (list > rounds * (candidate + 32) + 256)
        fail($sformatf("PERF_LIST %0d exceeds %0d rounds of PERF_CANDIDATE %0d", list, rounds, candidate));
      // The 16,400-cycle bound is stated for three engines
      if (ENGINES >= 3 && run_length == 48 && list > 16400)
        fail($sformatf("PERF_LIST %0d exceeds 16,400 cycles for 48 candidates", list));

      // The correlator reads 8,191 sums one a cycle between the last sample and the first dispatch
      gap_cycles = (preset_rise_time[last_lane] - capture_end_time[last_lane]) / CORE_NS;
      note($sformatf("lane %0d: %0.0f core cycles from its last sample to its preset request, PERF_LIST %0d",
                     last_lane, gap_cycles, list));
      if (gap_cycles < real'(list) + 8191.0)
        fail($sformatf("PERF_LIST %0d is more than the %0.0f cycles seen at the ports allow", list, gap_cycles));
      if (print_figures && gap_cycles > real'(list) + 12000.0)
        fail($sformatf("PERF_LIST %0d leaves %0.0f cycles for correlation", list, gap_cycles - real'(list)));
      perf_known = 0;
    endtask

    static function int last_lane_of(logic [7:0] lanes);
      int last = 0;
      for (int l = 0; l < LANES; l++)
        if (lanes[l])
          last = l;
      return last;
    endfunction

    // A whole run with the current list and configuration, checked at the end
    static task full_run(logic [7:0] lanes, string what, bit workload = 0);
      int count = $countones(lanes);
      start_run(lanes);
      check_status({what, " after START"});
      wait_run_done(run_timeout(count, int'(shadow[ADDR_PERIODS]) + 1, run_length));
      check_results(what);
      if (run_length > 0) begin
        exp_pending = '0;
        wait_presets(what);
        check_perf(last_lane_of(lanes), workload);
      end else begin
        #300.0;
        check_no_presets(what);
        check_status({what, " at the end"});
      end
    endtask

    static task initial_reset();
      shadow_reset();
      foreach (list_known[i])
        list_known[i] = 0;
      #(RESET_NS);
      release_resets();
      judge_dsp = 1;
      judge_reg = 1;
      wait_reset_ended();
      repeat (4) @(posedge clk_reg);
    endtask

    // Starts an access at the next clk_reg edge while the selected resets fall at that same edge
    static task access_into_reset(bit core, bit register, bit write, logic [11:0] addr, logic [34:0] wdata,
                                     output logic [34:0] rdata, output bit error, output bit acked);
      logic [34:0] data;
      bit          failed;
      bit          done;
      fork
        reg_access(write, addr, wdata, data, failed, done);
        begin
          @(negedge clk_reg);
          set_resets(core, 0, register);
        end
      join
      rdata = data;
      error = failed;
      acked = done;
    endtask

    // A read in the first clk_reg cycle after the core's synchronized reset has ended
    static task first_access_after_core_reset(string what);
      repeat (2) @(posedge clk_core);
      read_reg_expect(ADDR_STRIDE, shadow[ADDR_STRIDE], {what, ": first access after the core reset"});
    endtask

    static task core_reset_with_accesses(string what);
      logic [34:0] rdata;
      bit          error;
      bit          acked;
      real         start = $realtime;
      access_into_reset(1, 0, 0, ADDR_ID, '0, rdata, error, acked);
      if (!acked || error !== 1'b1)
        fail($sformatf("%s: access as the core reset fell ended with ack %b error %b, expected an error",
                       what, acked, error));
      reg_access(0, ADDR_STRIDE, '0, rdata, error, acked);
      if (!acked || error !== 1'b1)
        fail($sformatf("%s: access during the core reset ended with ack %b error %b, expected an error",
                       what, acked, error));
      if ($realtime - start < RESET_NS + 8.0)
        #(RESET_NS + 8.0 - ($realtime - start));
      drive_resets(1, host_rst_dsp_n, host_rst_reg_n);
      core_reset_effects();
      first_access_after_core_reset(what);
    endtask

    static task wait_preset_state(int l, preset_state_t state, real timeout_ns, string what);
      real deadline = $realtime + timeout_ns;
      while (preset_state[l] != state) begin
        @(posedge clk_dsp);
        if ($realtime > deadline) begin
          fail($sformatf("%s: lane %0d preset state %0d not reached", what, l, state));
          finish_bench();
        end
      end
    endtask

    // Returns 1 when a new request rose within the time given
    static task wait_new_request(int l, int rises, real timeout_ns, output bit seen);
      real deadline = $realtime + timeout_ns;
      seen = 0;
      while ($realtime < deadline) begin
        @(posedge clk_dsp);
        if (preset_rises[l] > rises) begin
          seen = 1;
          return;
        end
      end
    endtask

    static function void set_ack_delays();
      for (int l = 0; l < LANES; l++) begin
        preset_ack_delay[l] = random_range(0, 6);
        preset_drop_delay[l] = random_range(0, 3);
      end
    endfunction

    // 1: the sustained workload and its throughput
    static task run_workload();
      logic [34:0] entries [$];
      random_list(48, entries);
      write_list(entries);
      configure(8'h01, 1, 160, 48, 'h148, 24);
      lane_stream(0, 1);
      full_run(8'h01, "workload", 1);
      clear_errors("workload");
    endtask

    // The phase of a lane's one nonzero sample for which the floor in r takes T[0] + S of the
    // candidate below zero. Such phases are common from phase 900 on, so the search starts
    // there to keep the model's work short.
    static function int negative_impulse_phase(logic [34:0] taps, logic [15:0] noise_ratio,
                                               logic [5:0] cursor_delay);
      sums_t     sums;
      pulse_t    h;
      autocorr_t r;
      foreach (sums[p])
        sums[p] = 0;
      for (int phase = 900; phase < 1300; phase++) begin
        sums[phase] = 1;
        lane_reference::pulse_of_sums(sums, h, r);
        if (lane_reference::diagonal(h, r, taps, noise_ratio, cursor_delay) < 0)
          return phase;
        sums[phase] = 0;
      end
      fail("no phase of a single sample takes T[0] + S below zero");
      return 0;
    endfunction

    // 2: every lane, two periods, a candidate that cannot be factored, and a lane whose sums
    // hold a single nonzero sample, on which a candidate's T[0] + S is negative
    static task run_lanes_all();
      logic [34:0] entries [$];
      random_list(3, entries);
      entries[1] = '0;
      entries.push_back(pack_taps('{2, 2, 2, 2, 2}));
      write_list(entries);
      configure(8'hFF, 2, 160, 4, 0, 20);
      impulse_phase[3] = negative_impulse_phase(entries[3], 16'h0, 6'd20);
      note($sformatf("lane 3 sends a single nonzero sample, at phase %0d", impulse_phase[3]));
      for (int l = 0; l < LANES; l++)
        lane_stream(l, 1);
      run_lane_order = 1;
      full_run(8'hFF, "eight lanes");
      for (int l = 0; l < LANES; l++)
        if (!exp_invalid[l])
          fail($sformatf("lane %0d: the model finds the all-zero candidate valid", l));
      for (int l = 1; l < LANES; l++)
        if (preset_rise_time[l] <= preset_rise_time[l - 1])
          fail($sformatf("lane %0d preset request came before lane %0d", l, l - 1));
      impulse_phase[3] = -1;
      clear_errors("eight lanes");
    endtask

    // 3: a stride that keeps every sample in one bank, at the highest lane rate
    static task run_bank();
      logic [34:0] entries [$];
      random_list(5, entries);
      write_list(entries);
      configure(8'h80, 1, 128, 5, 'h200, 24);
      lane_stream(7, 1);
      stream_junk[6] = 1;
      lane_stream(6, 1);
      full_run(8'h80, "one bank");
      clear_errors("one bank");

      // A stride of 4095 brings every word back two samples later, while it is still in flight.
      // The one candidate has a single small tap, so that its MMSE, checked on every lane,
      // takes the engine's scaling far from the usual range, with little noise and a late cursor.
      stream_junk[6] = 0;
      entries.delete();
      entries.push_back(pack_taps('{0, 1, 0, 0, 0}));
      write_list(entries);
      configure(8'hFF, 1, 4095, 1, 'h0004, 30);
      for (int l = 0; l < LANES; l++)
        lane_stream(l, 1);
      full_run(8'hFF, "words in flight");
      clear_errors("words in flight");
    endtask

    // 4: stale FIFO contents at arming, then phase 8191 and a skipped phase while averaging
    static task run_phase();
      logic [34:0] entries [$];
      random_list(4, entries);
      write_list(entries);
      configure(8'hFF, 1, 160, 4, 'h148, 24);
      for (int l = 0; l < LANES; l++)
        lane_stream(l, 1);

      // Phase 0 and the samples after it are still in the FIFOs when START arrives
      @(posedge clk_dsp);
      for (int l = 0; l < LANES; l++)
        plan_phase_zero(l, 10.0);
      #16.0;
      start_run(8'hFF);
      check_status("after START");

      // Phase 8191 on even lanes and a skipped phase on odd ones
      for (int l = 0; l < LANES; l++)
        wait_capture(l, CAPTURE_RUN, 4000.0);
      #2000.0;
      for (int l = 0; l < LANES; l++)
        lane_break(l, l % 2 == 0);
      exp_error[7:0] = 8'hFF;
      #300.0;
      check_error_register("after the phase breaks");
      write_reg(ADDR_ERROR, 35'h0);
      check_error_register("after writing 0");
      write_reg(ADDR_ERROR, 35'h7_FFFF_FF00);
      check_error_register("after writing 1 to bits that are clear");
      write_reg(ADDR_ERROR, 35'h8);
      check_error_register("after clearing phase_break[3]");
      write_reg(ADDR_ERROR, 35'hA0);
      check_error_register("after clearing phase_break[5] and [7]");

      // A second break on some lanes, each of which starts over once more
      for (int l = 0; l < LANES; l++)
        wait_capture(l, CAPTURE_RUN, 4000.0);
      #1500.0;
      lane_break(1, 0);
      lane_break(3, 1);
      lane_break(6, 0);
      exp_error[1] = 1;
      exp_error[3] = 1;
      exp_error[6] = 1;
      wait_run_done(run_timeout(8, 1, 4));
      check_results("phase break");
      wait_presets("phase break");
      check_perf(7, 0);
      clear_errors("phase break");
    endtask

    // Pool of candidates ranked for one lane's predicted sums; the first entry is the strict best
    static task ranked_pool(int l, int size, logic [15:0] noise_ratio, logic [5:0] cursor_delay,
                            output logic [34:0] ranked [$]);
      pulse_t      h;
      autocorr_t   r;
      logic [34:0] pool [$];
      logic [31:0] cost [$];
      int          order [$];
      bit          unique_best = 0;
      lane_reference::pulse_of_channel(channel[l], capture_next_key[l], 1, h, r);
      for (int attempt = 0; attempt < 8 && !unique_best; attempt++) begin
        random_list(size, pool);
        cost.delete();
        order.delete();
        foreach (pool[i]) begin
          cost.push_back(lane_reference::cost(h, r, pool[i], noise_ratio, cursor_delay));
          order.push_back(i);
        end
        order.sort(i) with (cost[i]);
        unique_best = cost[order[0]] < cost[order[1]] && cost[order[0]] != MMSE_INVALID;
      end
      if (!unique_best)
        fail($sformatf("lane %0d: no pool with a strict best candidate", l));
      ranked.delete();
      foreach (order[i])
        ranked.push_back(pool[order[i]]);
    endtask

    // 5: the best candidate is the last index and finishes last, then a tie goes to the lower index
    static task run_order();
      logic [34:0] ranked [$];
      logic [34:0] entries [$];

      configure(8'h04, 1, 160, 8, 'h300, 22);
      ranked_pool(2, 8, 16'h300, 6'd22, ranked);
      entries.delete();
      for (int i = 1; i < 8; i++)
        entries.push_back(ranked[i]);
      shuffle(entries);
      entries.push_back(ranked[0]);
      write_list(entries);
      // Lane 2 sends every third cycle, so its FIFO sits empty between samples
      lane_stream(2, 1, 3);
      stream_junk[0] = 1;
      lane_stream(0, 1);
      full_run(8'h04, "best last");
      if (exp_best[2] != 7)
        fail($sformatf("the model chose %0d, not the planned last index", exp_best[2]));
      clear_errors("best last");

      configure(8'h20, 1, 200, 7, 'h300, 22);
      ranked_pool(5, 6, 16'h300, 6'd22, ranked);
      entries.delete();
      for (int i = 1; i < 6; i++)
        entries.push_back(ranked[i]);
      shuffle(entries);
      entries.insert(1, ranked[0]);
      entries.insert(4, ranked[0]);
      write_list(entries);
      lane_stream(5, 1);
      full_run(8'h20, "tie");
      if (exp_best[5] != 1)
        fail($sformatf("the model chose %0d, not the lower of the tied indices 1 and 4", exp_best[5]));
      clear_errors("tie");
    endtask

    // 6: each reset alone in mid-traffic
    static task run_resets();
      logic [34:0] first_list [$];
      logic [34:0] second_list [$];
      logic [34:0] old_taps;
      logic [34:0] rdata;
      bit          error;
      bit          acked;
      bit          seen;
      int          abandoned;
      int          rises;

      random_list(4, first_list);
      write_list(first_list);
      configure(8'h02, 1, 1, 4, 'h148, 24);
      lane_stream(1, 1);

      // DSP reset alone while averaging: the lane starts over
      start_run(8'h02);
      check_status("after START");
      wait_capture(1, CAPTURE_RUN, 4000.0);
      #2000.0;
      pulse_reset(0, 1, 0, 100.0);
      error_care[1] = 0;
      lane_restart(1);
      check_status("after the DSP reset");
      read_reg_expect(ADDR_LIST_LENGTH, shadow[ADDR_LIST_LENGTH], "after the DSP reset");

      // The lane sees the request and holds its acknowledge
      preset_hold[1] = 1;
      wait_run_done(run_timeout(1, 1, 4) + PERIOD_NS);
      check_results("first run");
      wait_preset_state(1, PRESET_REQUEST, 3000.0, "first run");
      old_taps = preset_taps[1];
      repeat (5) @(posedge clk_dsp);
      exp_pending = 8'h02;
      check_status("with the transfer open");

      // DSP reset alone during the transfer: the request falls and is sent again
      abandoned = preset_abandoned[1];
      rises = preset_rises[1];
      pulse_reset(0, 1, 0, 50.0);
      if (preset_abandoned[1] != abandoned + 1)
        fail("the DSP reset did not abandon the open transfer");
      wait_new_request(1, rises, 1000.0, seen);
      if (!seen)
        fail("the preset request was not sent again after the DSP reset");
      repeat (5) @(posedge clk_dsp);
      check_status("after the request was sent again");

      // Core reset alone during the transfer: the lane keeps its request and taps
      core_reset_with_accesses("core reset during the transfer");
      check_register_file("after the core reset");
      if (preset_state[1] != PRESET_REQUEST || preset_taps[1] !== old_taps)
        fail("the core reset withdrew the open transfer");

      // Register port reset alone, falling with a write and then held under a request
      access_into_reset(0, 1, 1, ADDR_PERIODS, 35'd5, rdata, error, acked);
      if (acked)
        fail("a write was acknowledged although rst_reg_n fell with it");
      #(RESET_NS);
      @(negedge clk_reg);
      host_req = 1;
      host_write = 1;
      host_addr = ADDR_PERIODS;
      host_wdata = 35'd9;
      repeat (4) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b0)
          fail("reg_ack during the register port reset");
      end
      host_req = 0;
      @(negedge clk_reg);
      drive_resets(host_rst_core_n, host_rst_dsp_n, 1);

      // The write may or may not have reached the core, but only once and never the held one
      read_reg(ADDR_PERIODS, rdata);
      if (rdata !== 35'd0 && rdata !== 35'd5)
        fail($sformatf("PERIODS read %h after the register port reset, expected 0 or 5", rdata));
      shadow[ADDR_PERIODS] = rdata;
      check_register_file("after the register port reset");

      // A new run while the old transfer is still open
      do begin
        random_list(3, second_list);
      end while (second_list[0] == old_taps || second_list[1] == old_taps || second_list[2] == old_taps);
      write_list(second_list);
      configure(8'h02, 1, 8190, 3, 'h148, 24);
      leftover_pending = 8'h02;
      start_run(8'h02);
      check_status("second run after START");
      wait_run_done(run_timeout(1, 1, 3));
      check_results("second run");
      #1000.0;
      if (preset_state[1] != PRESET_REQUEST || preset_taps[1] !== old_taps)
        fail("the new run's preset did not wait for the open transfer");
      done_at_start[1] = preset_done[1] + 1;
      preset_hold[1] = 0;
      wait_presets("second run");
      leftover_pending = '0;
      clear_errors("second run");

      // Core reset alone while averaging: the run is abandoned
      start_run(8'h02);
      wait_capture(1, CAPTURE_RUN, 4000.0);
      #1000.0;
      preset_expect[1] = 0;
      core_reset_with_accesses("core reset while averaging");
      check_register_file("after the core reset while averaging");
      #2000.0;
      check_status("after the abandoned run");
    endtask

    // 7: resets at their minimum length, released across crossing transfers
    static task run_reset_min();
      logic [34:0] entries [$];
      logic [34:0] rdata;
      bit          error;
      bit          acked;
      bit          seen;
      int          rises;
      int          done;
      int          delivered;

      stream_junk[2] = 1;
      lane_stream(2, 1);
      lane_stream(6, 1);

      // Core, register port, and all three, with an access started in each cycle around the release
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < 4; step++) begin
          bit  core = kind != 1;
          bit  register = kind != 0;
          bit  dsp = kind == 2;
          real hold = RESET_NS + 0.31 * real'(step) + 0.07 * real'(kind);
          string what = $sformatf("reset sweep %0d/%0d", kind, step);
          set_resets(core, dsp, register);
          if (core)
            core_reset_effects();
          if (!register && step == 0) begin
            // Raised six clk_reg cycles before the core reset is released, so
            // outside the window in which either outcome is allowed
            #(hold - 6.0 * REG_NS);
            fork
              reg_access(0, ADDR_STRIDE, '0, rdata, error, acked);
              begin
                #(6.0 * REG_NS);
                release_resets();
              end
            join
            if (!acked || error !== 1'b1)
              fail($sformatf("%s: access raised during the core reset ended with ack %b error %b",
                             what, acked, error));
          end else begin
            // Raised in the first clk_reg cycle after the release, or later
            #(hold);
            release_resets();
            repeat (step) @(negedge clk_reg);
            reg_access(0, ADDR_STRIDE, '0, rdata, error, acked);
            if (!acked)
              fail($sformatf("%s: access after the release was not acknowledged", what));
            else if (error && !(core && step == 0))
              fail($sformatf("%s: access after the reset ended with reg_error", what));
            else if (!error && rdata !== shadow[ADDR_STRIDE])
              fail($sformatf("%s: STRIDE read %h, expected %h", what, rdata, shadow[ADDR_STRIDE]));
          end
          first_access_after_core_reset(what);
          check_status(what);
        end
      end
      check_register_file("after the reset sweep");

      // DSP reset alone at its minimum length, released across the FIFO's cadence while arming
      random_list(3, entries);
      write_list(entries);
      configure(8'h40, 1, 3000, 3, 'h148, 24);
      preset_hold[6] = 1;
      start_run(8'h40);
      check_status("after START");
      for (int step = 0; step < 5; step++) begin
        #(150.0 + 0.3 * real'(step));
        pulse_reset(0, 1, 0, RESET_NS + 0.21 * real'(step));
      end
      error_care[6] = 0;
      lane_restart(6);
      wait_run_done(run_timeout(1, 1, 3));
      check_results("after the DSP reset sweep");

      // DSP reset in each cycle of a preset transfer, the lane acknowledging in the third
      wait_preset_state(6, PRESET_REQUEST, 3000.0, "preset sweep");
      preset_ack_delay[6] = 3;
      rises = preset_rises[6];
      pulse_reset(0, 1, 0, RESET_NS);
      wait_new_request(6, rises, 600.0, seen);
      if (!seen)
        fail("preset sweep: the request was not sent again after the DSP reset");
      for (int step = 0; step < 8 && seen; step++) begin
        rises = preset_rises[6];
        done = preset_done[6];
        delivered = preset_delivered[6];
        preset_hold[6] = 0;
        while (preset_rise_time[6] + real'(step) * DSP_NS > $realtime)
          @(posedge clk_dsp);
        #0.2;
        pulse_reset(0, 1, 0, RESET_NS);
        if (step < 3 && preset_done[6] != done)
          fail($sformatf("preset sweep %0d: a transfer finished before the acknowledge", step));
        preset_expect[6] = 1;
        preset_expect_taps[6] = exp_taps_of(6);
        wait_new_request(6, rises, 600.0, seen);
        if (!seen && preset_delivered[6] == delivered)
          fail($sformatf("preset sweep %0d: the request was withdrawn before the lane acknowledged it", step));
      end
      preset_hold[6] = 0;
      #1000.0;
      if (preset_state[6] != PRESET_IDLE)
        fail("preset sweep: the last transfer did not finish");
      preset_expect[6] = 0;
      #500.0;
      exp_pending = '0;
      check_status("after the preset sweep");
      clear_errors("after the preset sweep");
    endtask

    // 8: access rules of every register, refused accesses during a run, and list lengths
    static task run_registers();
      logic [11:0] unmapped [$];
      logic [11:0] writable [$];
      logic [34:0] rdata;
      logic [34:0] original;
      int          indices [$];
      real         scoring;

      check_register_file("reset values");

      // Unmapped addresses
      unmapped = '{12'h00C, 12'h00D, 12'h00E, 12'h00F, 12'h020, 12'h021, 12'h03F, 12'h040,
                   12'h0FF, 12'h100, 12'h200, 12'h400, 12'h555, 12'h7FF};
      foreach (unmapped[i]) begin
        read_reg_refused(unmapped[i]);
        write_reg_expect(unmapped[i], {3'b101, 32'(next_random())}, 1);
      end

      // Read-only registers refuse writes and keep their values
      write_reg_expect(ADDR_ID, ALL_ONES, 1);
      write_reg_expect(ADDR_STATUS, ALL_ONES, 1);
      write_reg_expect(ADDR_PERF_CANDIDATE, ALL_ONES, 1);
      write_reg_expect(ADDR_PERF_LIST, ALL_ONES, 1);
      for (int l = 0; l < LANES; l++) begin
        write_reg_expect(ADDR_RESULT + 12'(l), ALL_ONES, 1);
        write_reg_expect(ADDR_MMSE + 12'(l), ALL_ONES, 1);
      end
      write_reg(ADDR_CONTROL, 35'h7_FFFF_FFFE);
      write_reg(ADDR_ERROR, ALL_ONES);
      check_register_file("after refused writes");

      // Read-write fields: all ones, a random pattern each, then zero
      writable = '{ADDR_LANE_ENABLE, ADDR_PERIODS, ADDR_STRIDE, ADDR_LIST_LENGTH, ADDR_NOISE_RATIO,
                   ADDR_CURSOR_DELAY};
      foreach (writable[i])
        write_reg(writable[i], ALL_ONES);
      check_register_file("all ones");
      foreach (writable[i])
        write_reg(writable[i], {3'(next_random()), 32'(next_random())});
      check_register_file("random values");
      foreach (writable[i])
        write_reg(writable[i], '0);
      check_register_file("zero");

      // List entries at both ends and in the middle
      indices = '{0, 1, 2, 3, 1023, 1024, 2046, 2047};
      foreach (indices[i])
        write_reg(ADDR_LIST + 12'(indices[i]), {3'(next_random()), 32'(next_random())});
      write_reg(ADDR_LIST + 12'd1, ALL_ONES);
      write_reg(ADDR_LIST + 12'd2, 35'h2_AAAA_AAAA);
      write_reg(ADDR_LIST + 12'd3, 35'h5_5555_5555);
      foreach (indices[i])
        read_reg_expect(ADDR_LIST + 12'(indices[i]), list_shadow[indices[i]], "LIST");

      // Back-to-back accesses, each raised at the first falling edge after reg_ack has fallen
      host_eager = 1;
      for (int i = 0; i < 4; i++) begin
        write_reg(ADDR_LIST + 12'(100 + i), {3'(next_random()), 32'(next_random())});
        read_reg_expect(ADDR_LIST + 12'(100 + i), list_shadow[100 + i], "LIST back to back");
        write_reg(ADDR_NOISE_RATIO, 35'(next_random()));
        read_reg_expect(ADDR_NOISE_RATIO, shadow[ADDR_NOISE_RATIO], "back to back");
      end
      host_eager = 0;

      // An empty list: averaged and correlated, nothing scored
      configure(8'h80, 1, 160, 0, 'h148, 24);
      lane_stream(7, 1);
      start_run(8'h80);
      check_status("empty list after START");

      // Refused while busy
      write_reg_expect(ADDR_CONTROL, 35'd1, 1);
      foreach (writable[i]) begin
        original = shadow[writable[i]];
        write_reg_expect(writable[i], ~original, 1);
        read_reg_expect(writable[i], original, "refused write during the run");
      end
      write_reg_expect(ADDR_LIST + 12'd1, 35'h1234, 1);
      read_reg_refused(ADDR_LIST + 12'd1);
      read_reg_refused(ADDR_LIST + 12'd2047);
      read_reg_expect(ADDR_ID, ID_VALUE, "during the run");
      write_reg(ADDR_ERROR, ALL_ONES);

      wait_run_done(run_timeout(1, 1, 0));
      check_results("empty list");
      #300.0;
      check_no_presets("empty list");
      check_status("empty list at the end");
      foreach (indices[i])
        read_reg_expect(ADDR_LIST + 12'(indices[i]), list_shadow[indices[i]], "LIST after the run");

      // Without noise an all-zero candidate cannot be factored, and when every candidate fails
      // the lowest index is still reported and sent
      write_reg(ADDR_LIST + 12'd0, '0);
      write_reg(ADDR_LIST + 12'd1, '0);
      configure(8'h80, 1, 160, 2, 0, 24);
      full_run(8'h80, "all invalid");
      if (exp_best[7] != 0 || exp_mmse[7] != MMSE_INVALID)
        fail($sformatf("the model chose %0d with MMSE %h for a list of invalid candidates", exp_best[7], exp_mmse[7]));
      clear_errors("all invalid");

      // Lengths of 2048 and above act as 2048: still scoring long after a short list would end
      write_reg(ADDR_LIST_LENGTH, 35'h800);
      read_reg_expect(ADDR_LIST_LENGTH, 35'h800, "LIST_LENGTH");
      write_reg(ADDR_LIST_LENGTH, 35'hFFF);
      read_reg_expect(ADDR_LIST_LENGTH, 35'hFFF, "LIST_LENGTH");
      write_reg(ADDR_LANE_ENABLE, 35'h01);
      lane_stream(0, 1);
      run_without_model = 1;
      start_run(8'h01);
      wait_capture(0, CAPTURE_DONE, PLAN_NS + PERIOD_NS + 4000.0);
      scoring = capture_end_time[0] + 12000.0 * CORE_NS + 48.0 / ENGINES * 1024.0 * CORE_NS;
      while ($realtime < scoring)
        #(POLL_NS);
      check_status("long list while scoring");
      read_reg_expect(ADDR_RESULT, '0, "RESULT[0] while scoring");
      read_reg_refused(ADDR_LIST + 12'd0);

      // A core reset ends the run and an access caught in it
      core_reset_with_accesses("core reset while scoring");
      run_without_model = 0;
      check_register_file("after the core reset");
      foreach (indices[i])
        read_reg_expect(ADDR_LIST + 12'(indices[i]), list_shadow[indices[i]], "LIST after the core reset");

      // A list read that meets the end of a run is refused or served, but always ends. The
      // core reset follows a read of another register, so that the register block holds no
      // list address when the run starts.
      read_reg_expect(ADDR_ID, ID_VALUE, "before the core reset");
      pulse_reset(1, 0, 0, RESET_NS);
      wait_reset_ended();
      configure(8'h01, 1, 160, 0, 'h148, 24);
      start_run(8'h01);
      list_read_at_run_end(0, 12'd1023);
      wait_run_done(run_timeout(1, 1, 0));
      check_results("list read at the end of the run");
      check_status("after the list read at the end of the run");
    endtask

    // A list read whose synchronized request rises at the core edge at which busy falls,
    // timed from the lane's last sample, which is held back until the clocks line up.
    // LIST_END_CYCLES is the RTL's latency from that sample to the fall of busy, for one
    // lane and an empty list, counted in core edges from the first one after the sample is
    // written into the FIFO. Should the latency change, the read still passes but misses
    // the cycle, so the run prints the edge that it aimed at.
    static task list_read_at_run_end(int l, logic [11:0] index);
      real         written;
      real         first_edge;
      real         busy_edge;
      real         request_edge = 0.0;
      bit          lined_up = 0;
      logic [34:0] rdata;
      bit          error;
      bit          acked;

      hold_last[l] = 1;
      release_last[l] = 0;
      while (!(capture_state[l] == CAPTURE_RUN && capture_period[l] == capture_periods[l] - 1
               && capture_count[l] == PHASES - 1))
        @(posedge clk_dsp);

      // Released after this edge, the sample goes out at the falling edge and is written
      // two rising edges from now
      for (int attempt = 0; attempt < 64 && !lined_up; attempt++) begin
        @(posedge clk_dsp);
        #0.05;
        written = $realtime - 0.05 + 2.0 * DSP_NS;
        first_edge = core_rise + CORE_NS * real'(int'($floor((written - core_rise) / CORE_NS)) + 1);
        if (first_edge - written < 0.03 || written - (first_edge - CORE_NS) < 0.03)
          continue;
        busy_edge = first_edge + CORE_NS * real'(LIST_END_CYCLES - 1);
        request_edge = reg_rise + REG_NS * real'(int'($ceil((busy_edge - 2.0 * CORE_NS + 0.03 - reg_rise) / REG_NS)));
        lined_up = request_edge < busy_edge - CORE_NS - 0.03;
      end
      release_last[l] = 1;
      if (!lined_up) begin
        fail("no clk_reg edge lines up with the end of the run");
        hold_last[l] = 0;
        return;
      end

      wait_capture(l, CAPTURE_DONE, 100.0);
      hold_last[l] = 0;
      #(request_edge - 2.5 - $realtime);
      host_eager = 1;
      reg_access(0, ADDR_LIST + index, '0, rdata, error, acked);
      host_eager = 0;
      note($sformatf("list read raised for the core edge at %0.3f ns, where busy falls, ended with reg_error %b",
                     busy_edge, error));
      if (!acked)
        fail("the list read at the end of the run was not acknowledged");
      else if (!error && rdata !== list_shadow[index])
        fail($sformatf("LIST[%0d] read %h at the end of the run, expected %h", index, rdata, list_shadow[index]));
    endtask

    // 9: a lane that never acknowledges
    static task run_no_ack();
      logic [34:0] entries [$];
      bit          seen;
      int          rises;

      random_list(3, entries);
      write_list(entries);
      configure(8'h50, 1, 4095, 1, 'hFFFF, 63);
      lane_stream(4, 1);
      lane_stream(6, 1);
      preset_hold[4] = 1;
      start_run(8'h50);
      check_status("after START");
      wait_run_done(run_timeout(2, 1, 1));
      check_results("no acknowledge");
      if (exp_best[4] != 0 || exp_best[6] != 0)
        fail("a list of one did not choose candidate 0");
      wait_preset_state(4, PRESET_REQUEST, 3000.0, "no acknowledge");
      wait_preset_state(6, PRESET_IDLE, 3000.0, "no acknowledge");
      #200.0;
      exp_pending = 8'h10;
      check_status("with lane 4 pending");

      // START is refused, configuration is still accepted
      write_reg_expect(ADDR_CONTROL, 35'd1, 1);
      check_status("after a refused START");
      write_reg(ADDR_PERIODS, 35'd3);
      read_reg_expect(ADDR_PERIODS, 35'd3, "written while a preset is pending");
      write_reg(ADDR_PERIODS, 35'd0);
      #3000.0;
      check_status("long after");
      if (preset_state[4] != PRESET_REQUEST)
        fail("lane 4 request did not stay up");

      // A DSP reset drops the request and the core sends it again, which the lane now
      // acknowledges in the first cycle that it sees it
      rises = preset_rises[4];
      set_resets(0, 1, 0);
      #40.0;
      preset_hold[4] = 0;
      preset_ack_delay[4] = 0;
      release_resets();
      wait_new_request(4, rises, 1000.0, seen);
      if (!seen)
        fail("lane 4 request was not sent again after the DSP reset");
      wait_preset_state(4, PRESET_IDLE, 1000.0, "acknowledge after the DSP reset");
      if (preset_done_taps[4] !== entries[0])
        fail($sformatf("lane 4 received %h, expected candidate 0 %h", preset_done_taps[4], entries[0]));
      #200.0;
      exp_pending = '0;
      check_status("after the acknowledge");

      // A run with no lane enabled ends at once
      write_reg(ADDR_LANE_ENABLE, 35'h0);
      start_run(8'h00);
      exp_busy = 0;
      exp_done = 1;
      exp_lane_done = '0;
      check_status("run with no lanes");
      check_results("run with no lanes");
      clear_errors("no acknowledge");
    endtask

    // 10: samples on every cycle with one bank in use overflow the FIFO
    static task run_overflow();
      logic [34:0] entries [$];
      random_list(2, entries);
      write_list(entries);
      configure(8'hFF, 1, 128, 2, 'h148, 25);
      for (int l = 0; l < LANES; l++)
        lane_stream(l, 1);
      start_run(8'hFF);
      check_status("after START");
      for (int l = 0; l < LANES; l++)
        wait_capture(l, CAPTURE_RUN, 4000.0);
      #2000.0;

      // A sample on every DSP cycle outruns a bank that takes every sample
      @(posedge clk_dsp);
      for (int l = 0; l < LANES; l++) begin
        capture_state[l] = CAPTURE_OFF;
        stream_gap[l] = 1;
        stream_wait[l] = 0;
      end
      #300.0;
      @(posedge clk_dsp);
      for (int l = 0; l < LANES; l++)
        stream_gap[l] = 2;
      for (int l = 0; l < LANES; l++)
        lane_restart(l);
      exp_error[15:0] = 16'hFFFF;
      #300.0;
      check_error_register("after the overflow");
      write_reg(ADDR_ERROR, 35'h00_0F0F);
      check_error_register("after clearing some bits");
      write_reg(ADDR_ERROR, 35'h00_F0F0);
      check_error_register("after clearing the others");
      wait_run_done(run_timeout(8, 1, 2));
      check_results("overflow");
      wait_presets("overflow");
      check_perf(7, 0);
      clear_errors("overflow");
    endtask

    // Channels of the scoring run. Every lane has a shape of its own, so that lanes prefer
    // different candidates. Lane 4 has a long, flat pulse, whose autocorrelation takes the
    // matrix scale to the top of its range, and lane 0 is faint. Lane 1 has no noise and a pulse
    // whose taps add up to zero, as behind AC coupling. Its h is then exactly zero outside the
    // pulse, so the matrix is banded and its factor holds exact zeros.
    static function void make_scoring_channel(int l);
      real shape [];
      shape = new[17];
      foreach (shape[j])
        shape[j] = 0.0;
      case (l)
        0: begin
          shape[10] = 0.2;
          shape[11] = 0.08;
        end
        1: begin
          shape[9] = -3.0;
          shape[10] = 12.0;
          shape[11] = -6.0;
          shape[12] = -3.0;
        end
        2: begin
          shape[10] = 10.0;
          shape[11] = 8.0;
          shape[12] = 2.0;
        end
        3: begin
          shape[10] = 9.0;
          shape[11] = 6.0;
          shape[12] = 4.5;
          shape[13] = 3.4;
          shape[14] = 2.5;
          shape[15] = 1.9;
          shape[16] = 1.4;
        end
        4: begin
          for (int j = 4; j < 17; j++)
            shape[j] = 2.9;
        end
        5: begin
          shape[10] = 12.0;
          shape[11] = 2.0;
          shape[14] = -3.0;
        end
        6: begin
          shape[10] = 12.0;
          shape[11] = -3.0;
          shape[12] = 1.0;
        end
        default: begin
          shape[8] = 1.5;
          shape[9] = -3.0;
          shape[10] = 11.0;
          shape[11] = 4.0;
        end
      endcase
      channel[l] = new(shape, l == 1 ? 0.0 : 1.0, 64'(seed) * 64'd16 + 64'(l) + 64'd8);
    endfunction

    // A list of candidates, each the strict best of the pool on at least one of the lanes,
    // predicted from the sums that the lanes' next captures will give
    static function void winning_list(int pool_size, logic [15:0] noise_ratio, logic [5:0] cursor_delay,
                                      ref logic [34:0] entries [$]);
      pulse_t      h;
      autocorr_t   r;
      logic [34:0] pool [$];
      logic [31:0] cost [$];
      int          winners [$];
      for (int i = 0; i < pool_size; i++)
        pool.push_back(banded_candidate());
      for (int l = 0; l < LANES; l++) begin
        int first = -1;
        int second = -1;
        lane_reference::pulse_of_channel(channel[l], capture_next_key[l], 1, h, r);
        cost.delete();
        foreach (pool[i]) begin
          cost.push_back(lane_reference::cost(h, r, pool[i], noise_ratio, cursor_delay));
          if (first < 0 || cost[i] < cost[first]) begin
            second = first;
            first = i;
          end else if (second < 0 || cost[i] < cost[second]) begin
            second = i;
          end
        end
        note($sformatf("lane %0d prefers pool entry %0d (MMSE %h, next %h, scale %0d)", l, first,
                       cost[first], cost[second],
                       lane_reference::matrix_scale(h, r, pool[first], noise_ratio, cursor_delay)));
        if (cost[first] < cost[second] && cost[first] != MMSE_INVALID) begin
          bit known = 0;
          foreach (winners[w])
            if (winners[w] == first)
              known = 1;
          if (!known)
            winners.push_back(first);
        end
      end
      if (winners.size() < 2)
        fail($sformatf("only %0d candidates are a lane's strict best", winners.size()));
      entries.delete();
      foreach (winners[w])
        entries.push_back(pool[winners[w]]);
      shuffle(entries);
    endfunction

    // Every list index must have been some lane's best, so that its MMSE was compared
    static function void check_every_index_won(string what);
      for (int i = 0; i < run_length; i++) begin
        bit won = 0;
        for (int l = 0; l < LANES; l++)
          if (run_lanes[l] && exp_ready[l] && exp_best[l] == i)
            won = 1;
        if (!won)
          fail($sformatf("%s: candidate %0d won on no lane, so its MMSE went unchecked", what, i));
      end
    endfunction

    // 11: lists in which every candidate is the best on some lane, so that the MMSE of each
    // is compared with the model
    static task run_scores();
      logic [34:0] entries [$];

      for (int l = 0; l < LANES; l++) begin
        make_scoring_channel(l);
        stream_junk[l] = 0;
        lane_stream(l, 1);
      end

      winning_list(48, 16'h0148, 6'd24, entries);
      configure(8'hFF, 1, 160, entries.size(), 'h0148, 24);
      write_list(entries);
      full_run(8'hFF, "scores");
      check_every_index_won("scores");
      clear_errors("scores");

      // High noise and an early cursor
      winning_list(32, 16'hC000, 6'd14, entries);
      configure(8'hFF, 1, 160, entries.size(), 'hC000, 14);
      write_list(entries);
      full_run(8'hFF, "scores at high noise");
      check_every_index_won("scores at high noise");
      clear_errors("scores at high noise");
    endtask

  endclass

  // The design's own assertions judge nothing until the first reset has
  // reached every register, because from a random start the regional gates
  // and their retiming flops hold any value until then. The synchronized
  // resets are asserted well within half the minimum reset length.
  initial begin
    $assertoff;
    #(RESET_NS / 2.0);
    $asserton;
  end

  // Clocks
  initial begin
    int step;
    step = 0;
    #(bench::clock_offset(0));
    forever begin
      clk_core = 1;
      #0.354;
      clk_core = 0;
      if (step % 5 == 4)
        #0.356;
      else
        #0.355;
      step++;
    end
  end

  initial begin
    int step;
    step = 0;
    #(bench::clock_offset(1));
    forever begin
      clk_dsp = 1;
      #0.376;
      clk_dsp = 0;
      if (step % 10 == 9)
        #0.376;
      else
        #0.377;
      step++;
    end
  end

  initial begin
    #(bench::clock_offset(2));
    forever begin
      clk_reg = 1;
      #2.0;
      clk_reg = 0;
      #2.0;
    end
  end

  // Resets, as the bench steps set them
  initial begin
    rst_core_n = 0;
    rst_dsp_n = 0;
    rst_reg_n = 0;
    forever begin
      @(reset_change);
      rst_core_n = host_rst_core_n;
      rst_dsp_n = host_rst_dsp_n;
      rst_reg_n = host_rst_reg_n;
    end
  end

  // Scan stays off
  initial begin
    scan_en = 0;
    scan_in = '0;
  end

  // The outputs before any reset has acted, which show the start state
  initial begin
    #0.02;
    bench::note($sformatf("start state: %0d of 280 preset tap bits, %0d of 1280 bus bits and %0d of 35 read data bits are 1",
                          $countones(lane_preset_taps), $countones(rx_data_out), $countones(reg_rdata)));
  end

  // Register port reset age
  always @(negedge clk_reg) begin
    if (!rst_reg_n)
      reg_high_cycles = 0;
    else if (reg_high_cycles < 1000000)
      reg_high_cycles++;
  end

  // RX data bus, checked two DSP cycles after it is driven
  always @(negedge clk_dsp) begin
    logic [1279:0] word;
    if (bus_count >= 2 && rx_data_out !== bus_sent[1]) begin
      bus_errors++;
      if (bus_errors <= 4)
        bench::fail($sformatf("rx_data_out differs from rx_data_in two cycles earlier in %0d bits", $countones(rx_data_out ^ bus_sent[1])));
      else
        error_count++;
    end
    for (int w = 0; w < BUS_WORDS; w++)
      word[32 * w +: 32] = $urandom;
    bus_sent[1] = bus_sent[0];
    bus_sent[0] = word;
    rx_data_in <= word;
    if (bus_count < 1000000)
      bus_count++;
  end

  // Lane state
  initial begin
    for (int l = 0; l < LANES; l++) begin
      stream_on[l] = 0;
      stream_gap[l] = 2;
      stream_wait[l] = 0;
      stream_phase[l] = 0;
      stream_stride[l] = 160;
      stream_junk[l] = 0;
      impulse_phase[l] = -1;
      phase_override[l] = -1;
      capture_state[l] = CAPTURE_OFF;
      capture_after[l] = 0.0;
      capture_periods[l] = 1;
      capture_period[l] = 0;
      capture_count[l] = 0;
      capture_key[l] = 0;
      capture_next_key[l] = 0;
      capture_end_time[l] = 0.0;
      preset_state[l] = PRESET_IDLE;
      preset_count[l] = 0;
      preset_ack_delay[l] = 2;
      preset_drop_delay[l] = 1;
      preset_hold[l] = 0;
      preset_expect[l] = 0;
      preset_expect_taps[l] = '0;
      preset_taps[l] = '0;
      preset_prev_taps[l] = '0;
      preset_prev_req[l] = 0;
      preset_taps_moved[l] = 0;
      preset_ack[l] = 0;
      preset_rises[l] = 0;
      preset_done[l] = 0;
      preset_abandoned[l] = 0;
      preset_done_taps[l] = '0;
      preset_rise_time[l] = 0.0;
    end
  end

  // Lanes, driven and watched between DSP edges
  always @(negedge clk_dsp) begin
    logic [7:0]   valid_word;
    logic [63:0]  sample_word;
    logic [103:0] phase_word;
    logic [7:0]   ack_word;

    if (!rst_dsp_n) begin
      dsp_high_cycles = 0;
      if (dsp_low_cycles < 1000000)
        dsp_low_cycles++;
    end else begin
      dsp_low_cycles = 0;
      if (dsp_high_cycles < 1000000)
        dsp_high_cycles++;
    end

    for (int l = 0; l < LANES; l++) begin
      logic       valid;
      logic [7:0] sample;
      logic [12:0] phase;
      bench::preset_step(l);
      ack_word[l] = preset_ack[l];
      bench::sample_step(l, valid, sample, phase);
      valid_word[l] = valid;
      sample_word[8 * l +: 8] = sample;
      phase_word[13 * l +: 13] = phase;
    end
    lane_sample_valid <= valid_word;
    lane_sample <= sample_word;
    lane_phase <= phase_word;
    lane_preset_ack <= ack_word;
  end

  // Last rising edges of the core and register clocks, to time requests against the core
  always @(posedge clk_core)
    core_rise = $realtime;

  always @(posedge clk_reg)
    reg_rise = $realtime;

  // Register port driver
  // The bench's class tasks set the host_* variables, and this process puts
  // them on the pins just after each falling edge. Verilator does not wake
  // the design's combinational logic on writes made inside class tasks,
  // which left netlist logic on reg_req stale for a cycle.
  always @(negedge clk_reg) begin
    #0.01;
    reg_req <= host_req;
    reg_write <= host_write;
    reg_addr <= host_addr;
    reg_wdata <= host_wdata;
  end

  // Register port monitor
  always @(negedge clk_reg) begin
    if (judge_reg && rst_reg_n && reg_high_cycles > 3) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        bench::fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && !reg_prev_ack) begin
        if (!reg_req)
          bench::fail("reg_ack rose without a request");
        reg_acks++;
        if (reg_acks > 1)
          bench::fail("a second reg_ack for one access");
        reg_ack_data = reg_rdata;
        reg_ack_error = reg_error;
        reg_linger = 0;
      end else if (reg_ack === 1'b1) begin
        if (reg_rdata !== reg_ack_data || reg_error !== reg_ack_error)
          bench::fail($sformatf("reg_rdata %h and reg_error %b changed from %h and %b while reg_ack was high at 0x%03h",
                                reg_rdata, reg_error, reg_ack_data, reg_ack_error, reg_addr));
        if (!reg_req) begin
          reg_linger++;
          if (reg_linger == 20)
            bench::fail("reg_ack stayed high after the request fell");
        end
      end
      if (reg_ack === 1'b0 && reg_prev_ack && reg_req)
        bench::fail("reg_ack fell while the request was still up");
    end
    reg_prev_ack = (reg_ack === 1'b1);
  end

  // Run selection
  initial begin
    string tests;
    string queued [$];
    int    first;
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    first = 0;
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        queued.push_back(tests.substr(first, i - 1));
        first = i + 1;
      end
    test_name = tests;
    seed = bench::plusarg_seed();
    random_state = mix64(64'(seed) ^ 64'h5DEE_CE66_D1CE_4E5B);
    if (random_state == 0)
      random_state = 1;
    stale_state = mix64(64'(seed) + 64'd3);
    $timeformat(-9, 3, " ns", 12);
    for (int l = 0; l < LANES; l++)
      bench::make_channel(l);
    bench::set_ack_delays();
    bench::note($sformatf("seed %0d", seed));

    bench::initial_reset();

    // A run may name several tests, which follow each other after the one reset
    foreach (queued[t]) begin
      test_name = queued[t];
      case (test_name)
        "workload":  bench::run_workload();
        "lanes":     bench::run_lanes_all();
        "bank":      bench::run_bank();
        "phase":     bench::run_phase();
        "order":     bench::run_order();
        "resets":    bench::run_resets();
        "reset_min": bench::run_reset_min();
        "registers": bench::run_registers();
        "no_ack":    bench::run_no_ack();
        "overflow":  bench::run_overflow();
        "scores":    bench::run_scores();
        default:     bench::fail($sformatf("unknown test %s", test_name));
      endcase
    end
    bench::finish_bench();
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    bench::fail("watchdog: the run did not finish");
    bench::finish_bench();
  end

endmodule
