// Sarez-LTO top level: lane path, scoring units, control and the RX data bus

module sarez_lto #(
    parameter int NUM_ENGINES = 1
) (
    input  logic            clk_core,
    input  logic            rst_core_n,
    input  logic            clk_dsp,
    input  logic            rst_dsp_n,
    input  logic            clk_reg,
    input  logic            rst_reg_n,

    input  logic [1279:0]   rx_data_in,
    output logic [1279:0]   rx_data_out,

    input  logic [7:0]      lane_sample_valid,
    input  logic [63:0]     lane_sample,
    input  logic [103:0]    lane_phase,

    output logic [7:0]      lane_preset_req,
    output logic [279:0]    lane_preset_taps,
    input  logic [7:0]      lane_preset_ack,

    input  logic            reg_req,
    input  logic            reg_write,
    input  logic [11:0]     reg_addr,
    input  logic [34:0]     reg_wdata,
    output logic            reg_ack,
    output logic [34:0]     reg_rdata,
    output logic            reg_error,

    input  logic            scan_en,
    // The chains are stitched into the netlist after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]     scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]     scan_out
);

    localparam int NUM_LANES = 8;

    // Resets
    logic rst_core;
    logic rst_dsp;
    logic rst_reg;

    reset_sync u_rst_core (
        .clk      (clk_core),
        .rst_n_in (rst_core_n),
        .rst_out  (rst_core)
    );

    reset_sync u_rst_dsp (
        .clk      (clk_dsp),
        .rst_n_in (rst_dsp_n),
        .rst_out  (rst_dsp)
    );

    reset_sync u_rst_reg (
        .clk      (clk_reg),
        .rst_n_in (rst_reg_n),
        .rst_out  (rst_reg)
    );

    // RX data bus
    rx_data_pipe u_rx_pipe (
        .clk      (clk_dsp),
        .data_in  (rx_data_in),
        .data_out (rx_data_out)
    );

    // Configuration
    logic [7:0]  cfg_lane_enable;
    logic [10:0] cfg_periods_m1;
    logic [12:0] cfg_stride;
    logic [11:0] cfg_list_length;
    logic [15:0] cfg_noise_ratio;
    logic [5:0]  cfg_cursor_delay;

    // Sequencer commands and region decisions
    logic                   run_start;
    logic                   run_busy;
    logic                   run_done;
    logic [NUM_LANES-1:0]   lane_arm;
    logic [NUM_LANES-1:0]   lane_discard;
    logic [NUM_LANES-1:0]   lane_clock_enable;
    logic                   corr_clock_enable;
    logic                   gen_clock_enable;
    logic                   trk_clock_enable;
    logic [NUM_ENGINES-1:0] engine_clock_enable;
    logic [2:0]             corr_lane;
    logic [2:0]             score_lane;
    logic                   corr_start;
    logic                   bcast_start;
    logic                   gen_start;
    logic                   trk_run_start;
    logic                   trk_lane_start;
    logic                   host_list_open;

    // Lane status
    logic [NUM_LANES-1:0]        lane_done;
    logic [NUM_LANES-1:0]        lane_error_break;
    logic [NUM_LANES-1:0]        lane_error_overflow;
    logic [NUM_LANES-1:0]        lane_sum_valid;
    logic [NUM_LANES-1:0][18:0]  lane_sum_data;
    logic [NUM_LANES-1:0]        preset_pending;

    // Correlator
    logic        corr_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        corr_busy;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        corr_ready;
    logic        corr_sum_read;
    logic        corr_sum_valid;
    logic [18:0] corr_sum_data;
    logic [12:0] corr_sum_phase;
    logic        bcast_valid;
    logic [6:0]  bcast_index;
    logic [31:0] bcast_data;
    logic        bcast_done;

    // Generator
    logic                   gen_clk;
    logic                   host_req;
    logic                   host_write;
    logic [10:0]            host_index;
    logic [34:0]            host_wdata;
    logic                   host_ack;
    logic [34:0]            host_rdata;
    logic [NUM_ENGINES-1:0] engine_ready;
    logic                   dispatch_valid;
    logic [1:0]             dispatch_engine;
    logic [10:0]            dispatch_index;
    logic [34:0]            dispatch_taps;
    logic                   gen_done;

    // Engine results, packed by engine
    logic [NUM_ENGINES-1:0]    result_valid;
    logic [NUM_ENGINES*11-1:0] result_index;
    logic [NUM_ENGINES*35-1:0] result_taps;
    logic [NUM_ENGINES*32-1:0] result_mmse;
    logic [NUM_ENGINES-1:0]    result_invalid;
    logic [NUM_ENGINES*11-1:0] result_cycles;
    logic [NUM_ENGINES-1:0]    result_taken;

    // Tracker
    logic        trk_clk;
    logic        lane_result_valid;
    logic [2:0]  lane_result_lane;
    logic [10:0] lane_result_index;
    logic [31:0] lane_result_mmse;
    logic        lane_result_found;
    logic [34:0] lane_result_taps;
    logic        invalid_seen;
    logic [10:0] perf_candidate;
    logic [19:0] perf_list;

    // Lanes
    for (genvar l = 0; l < NUM_LANES; l++) begin : lane
        logic        lane_clk;
        logic        fifo_valid;
        logic [7:0]  fifo_sample;
        logic [12:0] fifo_phase;
        logic        fifo_overflow;
        logic        fifo_drain;
        logic        averager_pop;
        /* verilator lint_off UNUSEDSIGNAL */
        logic        averager_busy;
        /* verilator lint_on UNUSEDSIGNAL */

        region_gate u_gate (
            .clk         (clk_core),
            .rst         (rst_core),
            .enable      (lane_clock_enable[l]),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        // Samples outside a run are popped here, because the averager's clock is stopped then.
        capture_fifo u_fifo (
            .wr_clk      (clk_dsp),
            .wr_rst      (rst_dsp),
            .wr_valid    (lane_sample_valid[l]),
            .wr_sample   (lane_sample[8*l +: 8]),
            .wr_phase    (lane_phase[13*l +: 13]),
            .rd_clk      (clk_core),
            .rd_rst      (rst_core),
            .rd_valid    (fifo_valid),
            .rd_sample   (fifo_sample),
            .rd_phase    (fifo_phase),
            .rd_pop      (averager_pop | lane_discard[l]),
            .rd_overflow (fifo_overflow),
            .rd_drain    (fifo_drain)
        );

        lane_averager u_avg (
            .clk            (lane_clk),
            .rst            (rst_core),
            .fifo_valid     (fifo_valid),
            .fifo_sample    (fifo_sample),
            .fifo_phase     (fifo_phase),
            .fifo_overflow  (fifo_overflow),
            .fifo_pop       (averager_pop),
            .fifo_drain     (fifo_drain),
            .arm            (lane_arm[l]),
            .stride         (cfg_stride),
            .periods_m1     (cfg_periods_m1),
            .busy           (averager_busy),
            .done           (lane_done[l]),
            .error_break    (lane_error_break[l]),
            .error_overflow (lane_error_overflow[l]),
            .sum_read       (corr_sum_read && corr_lane == 3'(l)),
            .sum_phase      (corr_sum_phase),
            .sum_valid      (lane_sum_valid[l]),
            .sum_data       (lane_sum_data[l])
        );

        preset_handshake u_preset (
            .core_clk  (clk_core),
            .core_rst  (rst_core),
            .start     (lane_result_valid && lane_result_found && lane_result_lane == 3'(l)),
            .taps      (lane_result_taps),
            .pending   (preset_pending[l]),
            .dsp_clk   (clk_dsp),
            .dsp_rst   (rst_dsp),
            .lane_req  (lane_preset_req[l]),
            .lane_taps (lane_preset_taps[35*l +: 35]),
            .lane_ack  (lane_preset_ack[l])
        );
    end

    // Correlator, fed from the lane that the sequencer selects
    region_gate u_gate_corr (
        .clk         (clk_core),
        .rst         (rst_core),
        .enable      (corr_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (corr_clk)
    );

    // Lane sums
    // Only the lane that the correlator reads drives a sum, and every other
    // lane drives 0, so an OR of the lanes serves as the select.
    always_comb begin
        corr_sum_valid = |lane_sum_valid;
        corr_sum_data = '0;
        for (int l = 0; l < NUM_LANES; l++) begin
            corr_sum_data = corr_sum_data | lane_sum_data[l];
        end
    end

    correlator u_corr (
        .clk         (corr_clk),
        .rst         (rst_core),
        .start       (corr_start),
        .busy        (corr_busy),
        .ready       (corr_ready),
        .sum_read    (corr_sum_read),
        .sum_phase   (corr_sum_phase),
        .sum_valid   (corr_sum_valid),
        .sum_data    (corr_sum_data),
        .bcast_start (bcast_start),
        .bcast_valid (bcast_valid),
        .bcast_index (bcast_index),
        .bcast_data  (bcast_data),
        .bcast_done  (bcast_done)
    );

    // Candidate generator
    region_gate u_gate_gen (
        .clk         (clk_core),
        .rst         (rst_core),
        .enable      (gen_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gen_clk)
    );

    candidate_generator #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_gen (
        .clk             (gen_clk),
        .rst             (rst_core),
        .list_length     (cfg_list_length),
        .host_req        (host_req),
        .host_write      (host_write),
        .host_index      (host_index),
        .host_wdata      (host_wdata),
        .host_ack        (host_ack),
        .host_rdata      (host_rdata),
        .start           (gen_start),
        .engine_ready    (engine_ready),
        .dispatch_valid  (dispatch_valid),
        .dispatch_engine (dispatch_engine),
        .dispatch_index  (dispatch_index),
        .dispatch_taps   (dispatch_taps),
        .done            (gen_done)
    );

    // Solve engines
    for (genvar n = 0; n < NUM_ENGINES; n++) begin : engine
        logic engine_clk;

        region_gate u_gate (
            .clk         (clk_core),
            .rst         (rst_core),
            .enable      (engine_clock_enable[n]),
            .test_enable (scan_en),
            .gated_clk   (engine_clk)
        );

        solve_engine u_engine (
            .clk            (engine_clk),
            .rst            (rst_core),
            .noise_ratio    (cfg_noise_ratio),
            .cursor_delay   (cfg_cursor_delay),
            .bcast_valid    (bcast_valid),
            .bcast_index    (bcast_index),
            .bcast_data     (bcast_data),
            .cand_valid     (dispatch_valid && dispatch_engine == 2'(n)),
            .cand_index     (dispatch_index),
            .cand_taps      (dispatch_taps),
            .ready          (engine_ready[n]),
            .result_valid   (result_valid[n]),
            .result_index   (result_index[11*n +: 11]),
            .result_taps    (result_taps[35*n +: 35]),
            .result_mmse    (result_mmse[32*n +: 32]),
            .result_invalid (result_invalid[n]),
            .result_cycles  (result_cycles[11*n +: 11]),
            .result_taken   (result_taken[n])
        );
    end

    // Best tracker
    region_gate u_gate_trk (
        .clk         (clk_core),
        .rst         (rst_core),
        .enable      (trk_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (trk_clk)
    );

    best_tracker #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_trk (
        .clk               (trk_clk),
        .rst               (rst_core),
        .run_start         (trk_run_start),
        .lane_start        (trk_lane_start),
        .lane              (score_lane),
        .list_length       (cfg_list_length),
        .dispatch_valid    (dispatch_valid),
        .dispatch_index    (dispatch_index),
        .result_valid      (result_valid),
        .result_index      (result_index),
        .result_taps       (result_taps),
        .result_mmse       (result_mmse),
        .result_invalid    (result_invalid),
        .result_cycles     (result_cycles),
        .result_taken      (result_taken),
        .lane_result_valid (lane_result_valid),
        .lane_result_lane  (lane_result_lane),
        .lane_result_index (lane_result_index),
        .lane_result_mmse  (lane_result_mmse),
        .lane_result_found (lane_result_found),
        .lane_result_taps  (lane_result_taps),
        .invalid_seen      (invalid_seen),
        .perf_candidate    (perf_candidate),
        .perf_list         (perf_list)
    );

    // Run control
    training_sequencer #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_seq (
        .clk                 (clk_core),
        .rst                 (rst_core),
        .run_start           (run_start),
        .lane_enable         (cfg_lane_enable),
        .busy                (run_busy),
        .done                (run_done),
        .lane_arm            (lane_arm),
        .lane_done           (lane_done),
        .lane_discard        (lane_discard),
        .corr_start          (corr_start),
        .corr_lane           (corr_lane),
        .corr_ready          (corr_ready),
        .bcast_start         (bcast_start),
        .bcast_done          (bcast_done),
        .gen_start           (gen_start),
        .gen_done            (gen_done),
        .host_list_open      (host_list_open),
        .engine_ready        (engine_ready),
        .dispatch_valid      (dispatch_valid),
        .dispatch_engine     (dispatch_engine),
        .trk_run_start       (trk_run_start),
        .trk_lane_start      (trk_lane_start),
        .score_lane          (score_lane),
        .lane_result_valid   (lane_result_valid),
        .lane_clock_enable   (lane_clock_enable),
        .corr_clock_enable   (corr_clock_enable),
        .gen_clock_enable    (gen_clock_enable),
        .trk_clock_enable    (trk_clock_enable),
        .engine_clock_enable (engine_clock_enable)
    );

    // Registers
    reg_block u_reg (
        .reg_clk           (clk_reg),
        .reg_rst           (rst_reg),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .reg_error         (reg_error),
        .core_clk          (clk_core),
        .core_rst          (rst_core),
        .run_start         (run_start),
        .run_busy          (run_busy),
        .run_done          (run_done),
        .lane_enable       (cfg_lane_enable),
        .periods_m1        (cfg_periods_m1),
        .stride            (cfg_stride),
        .list_length       (cfg_list_length),
        .noise_ratio       (cfg_noise_ratio),
        .cursor_delay      (cfg_cursor_delay),
        .preset_pending    (preset_pending),
        .lane_result_valid (lane_result_valid),
        .lane_result_lane  (lane_result_lane),
        .lane_result_index (lane_result_index),
        .lane_result_mmse  (lane_result_mmse),
        .lane_result_found (lane_result_found),
        .error_break       (lane_error_break),
        .error_overflow    (lane_error_overflow),
        .invalid_seen      (invalid_seen),
        .invalid_lane      (score_lane),
        .perf_candidate    (perf_candidate),
        .perf_list         (perf_list),
        .host_open         (host_list_open),
        .host_req          (host_req),
        .host_write        (host_write),
        .host_index        (host_index),
        .host_wdata        (host_wdata),
        .host_ack          (host_ack),
        .host_rdata        (host_rdata)
    );

    assign scan_out = '0;

endmodule
