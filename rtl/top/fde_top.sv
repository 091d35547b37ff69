// Top level of the equalizer with eight lanes, their CE stores, the weight engine and the register band.
module fde_top
  import fde_pkg::*;
(
  // ADC PORTS
  input  logic        adc0_fclk,
  input  logic [15:0] adc0_data,
  input  logic        adc1_fclk,
  input  logic [15:0] adc1_data,
  input  logic        adc2_fclk,
  input  logic [15:0] adc2_data,
  input  logic        adc3_fclk,
  input  logic [15:0] adc3_data,
  input  logic        adc4_fclk,
  input  logic [15:0] adc4_data,
  input  logic        adc5_fclk,
  input  logic [15:0] adc5_data,
  input  logic        adc6_fclk,
  input  logic [15:0] adc6_data,
  input  logic        adc7_fclk,
  input  logic [15:0] adc7_data,

  // CORE CLOCK
  input  logic        clk_core,

  // SYMBOL STREAMS
  output logic        sym0_valid,
  input  logic        sym0_ready,
  output logic        sym0_last,
  output logic [19:0] sym0_data,
  output logic        sym1_valid,
  input  logic        sym1_ready,
  output logic        sym1_last,
  output logic [19:0] sym1_data,
  output logic        sym2_valid,
  input  logic        sym2_ready,
  output logic        sym2_last,
  output logic [19:0] sym2_data,
  output logic        sym3_valid,
  input  logic        sym3_ready,
  output logic        sym3_last,
  output logic [19:0] sym3_data,
  output logic        sym4_valid,
  input  logic        sym4_ready,
  output logic        sym4_last,
  output logic [19:0] sym4_data,
  output logic        sym5_valid,
  input  logic        sym5_ready,
  output logic        sym5_last,
  output logic [19:0] sym5_data,
  output logic        sym6_valid,
  input  logic        sym6_ready,
  output logic        sym6_last,
  output logic [19:0] sym6_data,
  output logic        sym7_valid,
  input  logic        sym7_ready,
  output logic        sym7_last,
  output logic [19:0] sym7_data,

  // CONFIGURATION AND STATUS
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_last,
  input  logic [31:0] cfg_data,
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic        sts_last,
  output logic [31:0] sts_data,

  // RESET AND TEST
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [51:0] scan_in,
  output logic [51:0] scan_out
);

  // CLOCK AND RESET
  logic       core_clk;
  logic [8:0] reset_chain;

  // REGISTER ACCESS CHAIN
  logic [8:0]       access_valid;
  logic [8:0]       access_write;
  logic [8:0]       access_global;
  logic [8:0][2:0]  access_lane;
  logic [8:0][3:0]  access_offset;
  logic [8:0][31:0] access_data;
  logic [8:0][31:0] return_chain;

  // LANE CONTROL
  logic [7:0]       lane_enable;
  logic [7:0]       lane_reset;
  logic [7:0]       lane_restart;
  logic [7:0][23:0] start_count;
  logic [7:0]       start_load;
  logic [7:0][8:0]  fft_shift;
  logic [7:0][8:0]  ifft_shift;
  logic [7:0]       ce_arm;
  logic [7:0][15:0] ce_block;
  logic [7:0]       swap_arm;
  logic [7:0][15:0] swap_block;
  logic [7:0]       qam16;
  logic [7:0][3:0]  kp;
  logic [7:0][3:0]  ki;
  logic [7:0][8:0]  slice_unit;

  // LANE STATUS
  logic [7:0][23:0] sample_count;
  logic [7:0][15:0] block_count;
  logic [7:0][7:0]  lane_flags;
  logic [7:0][4:0]  lane_events;

  // CE AND WEIGHT PORTS
  logic [7:0]          ce_valid;
  logic [7:0][7:0]     ce_addr;
  logic [7:0][4*W-1:0] ce_data;
  logic [7:0]          ce_done;
  logic [7:0]          wt_valid;
  logic [7:0][7:0]     wt_addr;
  logic [7:0][63:0]    wt_data;
  logic [7:0]          wt_done;

  // SLICE STATE
  logic [7:0]       held;
  logic [7:0]       held_next;
  logic [7:0][23:0] noise_var;
  logic [7:0][4:0]  weight_shift;
  logic [7:0]       engine_waiting;
  logic [7:0]       engine_serving;

  // CE STORES
  logic [7:0]       store_en;
  logic [7:0]       store_wr_en;
  logic [7:0][7:0]  store_addr;
  logic [7:0][63:0] store_wr_data;
  logic [7:0][63:0] store_rd_data;

  // ENGINE BUSES, ONE STAGE PER SLICE
  logic [7:0]          address_valid;
  logic [7:0]          address_param;
  logic [7:0][2:0]     address_lane;
  logic [7:0][7:0]     address_word;
  logic [7:0]          return_valid;
  logic [7:0]          return_param;
  logic [7:0][4*W-1:0] return_data;
  logic [7:0]          weight_valid;
  logic [7:0]          weight_done;
  logic [7:0][2:0]     weight_lane;
  logic [7:0][7:0]     weight_address;
  logic [7:0][63:0]    weight_data;
  logic [7:0][11:0]    engine_status;
  logic [7:0][7:0]     event_held;
  logic [7:0][7:0]     event_done;

  // ENGINE PORTS
  logic        engine_address_valid_west;
  logic        engine_address_valid_east;
  logic        engine_address_param;
  logic [2:0]  engine_address_lane;
  logic [7:0]  engine_address_word;
  logic        engine_weight_valid_west;
  logic        engine_weight_valid_east;
  logic        engine_weight_done;
  logic [2:0]  engine_weight_lane;
  logic [7:0]  engine_weight_address;
  logic [63:0] engine_weight_data;
  logic [11:0] engine_status_out;

  // LANE SCAN PIPELINE
  logic [7:0][5:0] lane_scan_in;
  logic [7:0][5:0] lane_scan_out;

  // CLOCK ROOT
  // In shift mode scan_clk drives the core clock trunk of the top and of every lane.
  clock_mux u_clock_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // RESET
  // The reset steps one slice per cycle from west to east, ahead of any register access.
  reset_control u_reset_control (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .reset_n (reset_chain[0])
  );

  // CONFIGURATION DECODER
  cfg_decoder u_cfg_decoder (
    .clk           (core_clk),
    .reset_n       (reset_chain[0]),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_last      (cfg_last),
    .cfg_data      (cfg_data),
    .sts_valid     (sts_valid),
    .sts_ready     (sts_ready),
    .sts_last      (sts_last),
    .sts_data      (sts_data),
    .access_valid  (access_valid[0]),
    .access_write  (access_write[0]),
    .access_global (access_global[0]),
    .access_lane   (access_lane[0]),
    .access_offset (access_offset[0]),
    .access_data   (access_data[0]),
    .return_data   (return_chain[0]),
    .engine_status (engine_status[0])
  );

  // The access chain turns at slice 7 and returns along the band to the decoder.
  assign return_chain[8] = access_data[8];

  // LANE REGISTERS
  lane_registers #(.LANE(0)) u_registers0 (
    .clk               (core_clk),
    .reset_n_in        (reset_chain[0]),
    .reset_n_out       (reset_chain[1]),
    .access_valid_in   (access_valid[0]),
    .access_write_in   (access_write[0]),
    .access_global_in  (access_global[0]),
    .access_lane_in    (access_lane[0]),
    .access_offset_in  (access_offset[0]),
    .access_data_in    (access_data[0]),
    .access_valid_out  (access_valid[1]),
    .access_write_out  (access_write[1]),
    .access_global_out (access_global[1]),
    .access_lane_out   (access_lane[1]),
    .access_offset_out (access_offset[1]),
    .access_data_out   (access_data[1]),
    .return_data_in    (return_chain[1]),
    .return_data_out   (return_chain[0]),
    .stat_sample_count (sample_count[0]),
    .stat_block        (block_count[0]),
    .stat_flags        (lane_flags[0]),
    .stat_events       (lane_events[0]),
    .engine_waiting    (engine_waiting[0]),
    .engine_serving    (engine_serving[0]),
    .ctl_enable        (lane_enable[0]),
    .ctl_lane_reset    (lane_reset[0]),
    .ctl_restart       (lane_restart[0]),
    .ctl_start_count   (start_count[0]),
    .ctl_start_load    (start_load[0]),
    .ctl_fft_shift     (fft_shift[0]),
    .ctl_ifft_shift    (ifft_shift[0]),
    .ctl_ce_arm        (ce_arm[0]),
    .ctl_ce_block      (ce_block[0]),
    .ctl_swap_arm      (swap_arm[0]),
    .ctl_swap_block    (swap_block[0]),
    .ctl_qam16         (qam16[0]),
    .ctl_kp            (kp[0]),
    .ctl_ki            (ki[0]),
    .ctl_slice_unit    (slice_unit[0]),
    .noise_var         (noise_var[0]),
    .weight_shift      (weight_shift[0]),
    .held              (held[0]),
    .held_next         (held_next[0])
  );

  lane_registers #(.LANE(1)) u_registers1 (
    .clk               (core_clk),
    .reset_n_in        (reset_chain[1]),
    .reset_n_out       (reset_chain[2]),
    .access_valid_in   (access_valid[1]),
    .access_write_in   (access_write[1]),
    .access_global_in  (access_global[1]),
    .access_lane_in    (access_lane[1]),
    .access_offset_in  (access_offset[1]),
    .access_data_in    (access_data[1]),
    .access_valid_out  (access_valid[2]),
    .access_write_out  (access_write[2]),
    .access_global_out (access_global[2]),
    .access_lane_out   (access_lane[2]),
    .access_offset_out (access_offset[2]),
    .access_data_out   (access_data[2]),
    .return_data_in    (return_chain[2]),
    .return_data_out   (return_chain[1]),
    .stat_sample_count (sample_count[1]),
    .stat_block        (block_count[1]),
    .stat_flags        (lane_flags[1]),
    .stat_events       (lane_events[1]),
    .engine_waiting    (engine_waiting[1]),
    .engine_serving    (engine_serving[1]),
    .ctl_enable        (lane_enable[1]),
    .ctl_lane_reset    (lane_reset[1]),
    .ctl_restart       (lane_restart[1]),
    .ctl_start_count   (start_count[1]),
    .ctl_start_load    (start_load[1]),
    .ctl_fft_shift     (fft_shift[1]),
    .ctl_ifft_shift    (ifft_shift[1]),
    .ctl_ce_arm        (ce_arm[1]),
    .ctl_ce_block      (ce_block[1]),
    .ctl_swap_arm      (swap_arm[1]),
    .ctl_swap_block    (swap_block[1]),
    .ctl_qam16         (qam16[1]),
    .ctl_kp            (kp[1]),
    .ctl_ki            (ki[1]),
    .ctl_slice_unit    (slice_unit[1]),
    .noise_var         (noise_var[1]),
    .weight_shift      (weight_shift[1]),
    .held              (held[1]),
    .held_next         (held_next[1])
  );

  lane_registers #(.LANE(2)) u_registers2 (
    .clk               (core_clk),
    .reset_n_in        (reset_chain[2]),
    .reset_n_out       (reset_chain[3]),
    .access_valid_in   (access_valid[2]),
    .access_write_in   (access_write[2]),
    .access_global_in  (access_global[2]),
    .access_lane_in    (access_lane[2]),
    .access_offset_in  (access_offset[2]),
    .access_data_in    (access_data[2]),
    .access_valid_out  (access_valid[3]),
    .access_write_out  (access_write[3]),
    .access_global_out (access_global[3]),
    .access_lane_out   (access_lane[3]),
    .access_offset_out (access_offset[3]),
    .access_data_out   (access_data[3]),
    .return_data_in    (return_chain[3]),
    .return_data_out   (return_chain[2]),
    .stat_sample_count (sample_count[2]),
    .stat_block        (block_count[2]),
    .stat_flags        (lane_flags[2]),
    .stat_events       (lane_events[2]),
    .engine_waiting    (engine_waiting[2]),
    .engine_serving    (engine_serving[2]),
    .ctl_enable        (lane_enable[2]),
    .ctl_lane_reset    (lane_reset[2]),
    .ctl_restart       (lane_restart[2]),
    .ctl_start_count   (start_count[2]),
    .ctl_start_load    (start_load[2]),
    .ctl_fft_shift     (fft_shift[2]),
    .ctl_ifft_shift    (ifft_shift[2]),
    .ctl_ce_arm        (ce_arm[2]),
    .ctl_ce_block      (ce_block[2]),
    .ctl_swap_arm      (swap_arm[2]),
    .ctl_swap_block    (swap_block[2]),
    .ctl_qam16         (qam16[2]),
    .ctl_kp            (kp[2]),
    .ctl_ki            (ki[2]),
    .ctl_slice_unit    (slice_unit[2]),
    .noise_var         (noise_var[2]),
    .weight_shift      (weight_shift[2]),
    .held              (held[2]),
    .held_next         (held_next[2])
  );

  lane_registers #(.LANE(3)) u_registers3 (
    .clk               (core_clk),
    .reset_n_in        (reset_chain[3]),
    .reset_n_out       (reset_chain[4]),
    .access_valid_in   (access_valid[3]),
    .access_write_in   (access_write[3]),
    .access_global_in  (access_global[3]),
    .access_lane_in    (access_lane[3]),
    .access_offset_in  (access_offset[3]),
    .access_data_in    (access_data[3]),
    .access_valid_out  (access_valid[4]),
    .access_write_out  (access_write[4]),
    .access_global_out (access_global[4]),
    .access_lane_out   (access_lane[4]),
    .access_offset_out (access_offset[4]),
    .access_data_out   (access_data[4]),
    .return_data_in    (return_chain[4]),
    .return_data_out   (return_chain[3]),
    .stat_sample_count (sample_count[3]),
    .stat_block        (block_count[3]),
    .stat_flags        (lane_flags[3]),
    .stat_events       (lane_events[3]),
    .engine_waiting    (engine_waiting[3]),
    .engine_serving    (engine_serving[3]),
    .ctl_enable        (lane_enable[3]),
    .ctl_lane_reset    (lane_reset[3]),
    .ctl_restart       (lane_restart[3]),
    .ctl_start_count   (start_count[3]),
    .ctl_start_load    (start_load[3]),
    .ctl_fft_shift     (fft_shift[3]),
    .ctl_ifft_shift    (ifft_shift[3]),
    .ctl_ce_arm        (ce_arm[3]),
    .ctl_ce_block      (ce_block[3]),
    .ctl_swap_arm      (swap_arm[3]),
    .ctl_swap_block    (swap_block[3]),
    .ctl_qam16         (qam16[3]),
    .ctl_kp            (kp[3]),
    .ctl_ki            (ki[3]),
    .ctl_slice_unit    (slice_unit[3]),
    .noise_var         (noise_var[3]),
    .weight_shift      (weight_shift[3]),
    .held              (held[3]),
    .held_next         (held_next[3])
  );

  lane_registers #(.LANE(4)) u_registers4 (
    .clk               (core_clk),
    .reset_n_in        (reset_chain[4]),
    .reset_n_out       (reset_chain[5]),
    .access_valid_in   (access_valid[4]),
    .access_write_in   (access_write[4]),
    .access_global_in  (access_global[4]),
    .access_lane_in    (access_lane[4]),
    .access_offset_in  (access_offset[4]),
    .access_data_in    (access_data[4]),
    .access_valid_out  (access_valid[5]),
    .access_write_out  (access_write[5]),
    .access_global_out (access_global[5]),
    .access_lane_out   (access_lane[5]),
    .access_offset_out (access_offset[5]),
    .access_data_out   (access_data[5]),
    .return_data_in    (return_chain[5]),
    .return_data_out   (return_chain[4]),
    .stat_sample_count (sample_count[4]),
    .stat_block        (block_count[4]),
    .stat_flags        (lane_flags[4]),
    .stat_events       (lane_events[4]),
    .engine_waiting    (engine_waiting[4]),
    .engine_serving    (engine_serving[4]),
    .ctl_enable        (lane_enable[4]),
    .ctl_lane_reset    (lane_reset[4]),
    .ctl_restart       (lane_restart[4]),
    .ctl_start_count   (start_count[4]),
    .ctl_start_load    (start_load[4]),
    .ctl_fft_shift     (fft_shift[4]),
    .ctl_ifft_shift    (ifft_shift[4]),
    .ctl_ce_arm        (ce_arm[4]),
    .ctl_ce_block      (ce_block[4]),
    .ctl_swap_arm      (swap_arm[4]),
    .ctl_swap_block    (swap_block[4]),
    .ctl_qam16         (qam16[4]),
    .ctl_kp            (kp[4]),
    .ctl_ki            (ki[4]),
    .ctl_slice_unit    (slice_unit[4]),
    .noise_var         (noise_var[4]),
    .weight_shift      (weight_shift[4]),
    .held              (held[4]),
    .held_next         (held_next[4])
  );

  lane_registers #(.LANE(5)) u_registers5 (
    .clk               (core_clk),
    .reset_n_in        (reset_chain[5]),
    .reset_n_out       (reset_chain[6]),
    .access_valid_in   (access_valid[5]),
    .access_write_in   (access_write[5]),
    .access_global_in  (access_global[5]),
    .access_lane_in    (access_lane[5]),
    .access_offset_in  (access_offset[5]),
    .access_data_in    (access_data[5]),
    .access_valid_out  (access_valid[6]),
    .access_write_out  (access_write[6]),
    .access_global_out (access_global[6]),
    .access_lane_out   (access_lane[6]),
    .access_offset_out (access_offset[6]),
    .access_data_out   (access_data[6]),
    .return_data_in    (return_chain[6]),
    .return_data_out   (return_chain[5]),
    .stat_sample_count (sample_count[5]),
    .stat_block        (block_count[5]),
    .stat_flags        (lane_flags[5]),
    .stat_events       (lane_events[5]),
    .engine_waiting    (engine_waiting[5]),
    .engine_serving    (engine_serving[5]),
    .ctl_enable        (lane_enable[5]),
    .ctl_lane_reset    (lane_reset[5]),
    .ctl_restart       (lane_restart[5]),
    .ctl_start_count   (start_count[5]),
    .ctl_start_load    (start_load[5]),
    .ctl_fft_shift     (fft_shift[5]),
    .ctl_ifft_shift    (ifft_shift[5]),
    .ctl_ce_arm        (ce_arm[5]),
    .ctl_ce_block      (ce_block[5]),
    .ctl_swap_arm      (swap_arm[5]),
    .ctl_swap_block    (swap_block[5]),
    .ctl_qam16         (qam16[5]),
    .ctl_kp            (kp[5]),
    .ctl_ki            (ki[5]),
    .ctl_slice_unit    (slice_unit[5]),
    .noise_var         (noise_var[5]),
    .weight_shift      (weight_shift[5]),
    .held              (held[5]),
    .held_next         (held_next[5])
  );

  lane_registers #(.LANE(6)) u_registers6 (
    .clk               (core_clk),
    .reset_n_in        (reset_chain[6]),
    .reset_n_out       (reset_chain[7]),
    .access_valid_in   (access_valid[6]),
    .access_write_in   (access_write[6]),
    .access_global_in  (access_global[6]),
    .access_lane_in    (access_lane[6]),
    .access_offset_in  (access_offset[6]),
    .access_data_in    (access_data[6]),
    .access_valid_out  (access_valid[7]),
    .access_write_out  (access_write[7]),
    .access_global_out (access_global[7]),
    .access_lane_out   (access_lane[7]),
    .access_offset_out (access_offset[7]),
    .access_data_out   (access_data[7]),
    .return_data_in    (return_chain[7]),
    .return_data_out   (return_chain[6]),
    .stat_sample_count (sample_count[6]),
    .stat_block        (block_count[6]),
    .stat_flags        (lane_flags[6]),
    .stat_events       (lane_events[6]),
    .engine_waiting    (engine_waiting[6]),
    .engine_serving    (engine_serving[6]),
    .ctl_enable        (lane_enable[6]),
    .ctl_lane_reset    (lane_reset[6]),
    .ctl_restart       (lane_restart[6]),
    .ctl_start_count   (start_count[6]),
    .ctl_start_load    (start_load[6]),
    .ctl_fft_shift     (fft_shift[6]),
    .ctl_ifft_shift    (ifft_shift[6]),
    .ctl_ce_arm        (ce_arm[6]),
    .ctl_ce_block      (ce_block[6]),
    .ctl_swap_arm      (swap_arm[6]),
    .ctl_swap_block    (swap_block[6]),
    .ctl_qam16         (qam16[6]),
    .ctl_kp            (kp[6]),
    .ctl_ki            (ki[6]),
    .ctl_slice_unit    (slice_unit[6]),
    .noise_var         (noise_var[6]),
    .weight_shift      (weight_shift[6]),
    .held              (held[6]),
    .held_next         (held_next[6])
  );

  lane_registers #(.LANE(7)) u_registers7 (
    .clk               (core_clk),
    .reset_n_in        (reset_chain[7]),
    .reset_n_out       (reset_chain[8]),
    .access_valid_in   (access_valid[7]),
    .access_write_in   (access_write[7]),
    .access_global_in  (access_global[7]),
    .access_lane_in    (access_lane[7]),
    .access_offset_in  (access_offset[7]),
    .access_data_in    (access_data[7]),
    .access_valid_out  (access_valid[8]),
    .access_write_out  (access_write[8]),
    .access_global_out (access_global[8]),
    .access_lane_out   (access_lane[8]),
    .access_offset_out (access_offset[8]),
    .access_data_out   (access_data[8]),
    .return_data_in    (return_chain[8]),
    .return_data_out   (return_chain[7]),
    .stat_sample_count (sample_count[7]),
    .stat_block        (block_count[7]),
    .stat_flags        (lane_flags[7]),
    .stat_events       (lane_events[7]),
    .engine_waiting    (engine_waiting[7]),
    .engine_serving    (engine_serving[7]),
    .ctl_enable        (lane_enable[7]),
    .ctl_lane_reset    (lane_reset[7]),
    .ctl_restart       (lane_restart[7]),
    .ctl_start_count   (start_count[7]),
    .ctl_start_load    (start_load[7]),
    .ctl_fft_shift     (fft_shift[7]),
    .ctl_ifft_shift    (ifft_shift[7]),
    .ctl_ce_arm        (ce_arm[7]),
    .ctl_ce_block      (ce_block[7]),
    .ctl_swap_arm      (swap_arm[7]),
    .ctl_swap_block    (swap_block[7]),
    .ctl_qam16         (qam16[7]),
    .ctl_kp            (kp[7]),
    .ctl_ki            (ki[7]),
    .ctl_slice_unit    (slice_unit[7]),
    .noise_var         (noise_var[7]),
    .weight_shift      (weight_shift[7]),
    .held              (held[7]),
    .held_next         (held_next[7])
  );

  // ENGINE BUSES
  // Slices 3 and 4 face the engine, and each bus runs outward from there to lanes 0 and 7.
  band_stage #(.LANE(0)) u_band0 (
    .clk                (core_clk),
    .reset_n            (reset_chain[1]),
    .scan_en            (scan_en),
    .held               (held[0]),
    .held_next          (held_next[0]),
    .noise_var          (noise_var[0]),
    .weight_shift       (weight_shift[0]),
    .address_valid_in   (address_valid[1]),
    .address_param_in   (address_param[1]),
    .address_lane_in    (address_lane[1]),
    .address_word_in    (address_word[1]),
    .address_valid_out  (address_valid[0]),
    .address_param_out  (address_param[0]),
    .address_lane_out   (address_lane[0]),
    .address_word_out   (address_word[0]),
    .return_valid_in    (1'b0),
    .return_param_in    (1'b0),
    .return_data_in     ('0),
    .return_valid_out   (return_valid[0]),
    .return_param_out   (return_param[0]),
    .return_data_out    (return_data[0]),
    .weight_valid_in    (weight_valid[1]),
    .weight_done_in     (weight_done[1]),
    .weight_lane_in     (weight_lane[1]),
    .weight_address_in  (weight_address[1]),
    .weight_data_in     (weight_data[1]),
    .weight_valid_out   (weight_valid[0]),
    .weight_done_out    (weight_done[0]),
    .weight_lane_out    (weight_lane[0]),
    .weight_address_out (weight_address[0]),
    .weight_data_out    (weight_data[0]),
    .status_in          (engine_status[1]),
    .status_out         (engine_status[0]),
    .engine_waiting     (engine_waiting[0]),
    .engine_serving     (engine_serving[0]),
    .event_held_in      (8'd0),
    .event_done_in      (8'd0),
    .event_held_out     (event_held[0]),
    .event_done_out     (event_done[0]),
    .ce_valid           (ce_valid[0]),
    .ce_addr            (ce_addr[0]),
    .ce_data            (ce_data[0]),
    .ce_done            (ce_done[0]),
    .store_en           (store_en[0]),
    .store_wr_en        (store_wr_en[0]),
    .store_addr         (store_addr[0]),
    .store_wr_data      (store_wr_data[0]),
    .store_rd_data      (store_rd_data[0]),
    .wt_valid           (wt_valid[0]),
    .wt_addr            (wt_addr[0]),
    .wt_data            (wt_data[0]),
    .wt_done            (wt_done[0])
  );

  band_stage #(.LANE(1)) u_band1 (
    .clk                (core_clk),
    .reset_n            (reset_chain[2]),
    .scan_en            (scan_en),
    .held               (held[1]),
    .held_next          (held_next[1]),
    .noise_var          (noise_var[1]),
    .weight_shift       (weight_shift[1]),
    .address_valid_in   (address_valid[2]),
    .address_param_in   (address_param[2]),
    .address_lane_in    (address_lane[2]),
    .address_word_in    (address_word[2]),
    .address_valid_out  (address_valid[1]),
    .address_param_out  (address_param[1]),
    .address_lane_out   (address_lane[1]),
    .address_word_out   (address_word[1]),
    .return_valid_in    (return_valid[0]),
    .return_param_in    (return_param[0]),
    .return_data_in     (return_data[0]),
    .return_valid_out   (return_valid[1]),
    .return_param_out   (return_param[1]),
    .return_data_out    (return_data[1]),
    .weight_valid_in    (weight_valid[2]),
    .weight_done_in     (weight_done[2]),
    .weight_lane_in     (weight_lane[2]),
    .weight_address_in  (weight_address[2]),
    .weight_data_in     (weight_data[2]),
    .weight_valid_out   (weight_valid[1]),
    .weight_done_out    (weight_done[1]),
    .weight_lane_out    (weight_lane[1]),
    .weight_address_out (weight_address[1]),
    .weight_data_out    (weight_data[1]),
    .status_in          (engine_status[2]),
    .status_out         (engine_status[1]),
    .engine_waiting     (engine_waiting[1]),
    .engine_serving     (engine_serving[1]),
    .event_held_in      (event_held[0]),
    .event_done_in      (event_done[0]),
    .event_held_out     (event_held[1]),
    .event_done_out     (event_done[1]),
    .ce_valid           (ce_valid[1]),
    .ce_addr            (ce_addr[1]),
    .ce_data            (ce_data[1]),
    .ce_done            (ce_done[1]),
    .store_en           (store_en[1]),
    .store_wr_en        (store_wr_en[1]),
    .store_addr         (store_addr[1]),
    .store_wr_data      (store_wr_data[1]),
    .store_rd_data      (store_rd_data[1]),
    .wt_valid           (wt_valid[1]),
    .wt_addr            (wt_addr[1]),
    .wt_data            (wt_data[1]),
    .wt_done            (wt_done[1])
  );

  band_stage #(.LANE(2)) u_band2 (
    .clk                (core_clk),
    .reset_n            (reset_chain[3]),
    .scan_en            (scan_en),
    .held               (held[2]),
    .held_next          (held_next[2]),
    .noise_var          (noise_var[2]),
    .weight_shift       (weight_shift[2]),
    .address_valid_in   (address_valid[3]),
    .address_param_in   (address_param[3]),
    .address_lane_in    (address_lane[3]),
    .address_word_in    (address_word[3]),
    .address_valid_out  (address_valid[2]),
    .address_param_out  (address_param[2]),
    .address_lane_out   (address_lane[2]),
    .address_word_out   (address_word[2]),
    .return_valid_in    (return_valid[1]),
    .return_param_in    (return_param[1]),
    .return_data_in     (return_data[1]),
    .return_valid_out   (return_valid[2]),
    .return_param_out   (return_param[2]),
    .return_data_out    (return_data[2]),
    .weight_valid_in    (weight_valid[3]),
    .weight_done_in     (weight_done[3]),
    .weight_lane_in     (weight_lane[3]),
    .weight_address_in  (weight_address[3]),
    .weight_data_in     (weight_data[3]),
    .weight_valid_out   (weight_valid[2]),
    .weight_done_out    (weight_done[2]),
    .weight_lane_out    (weight_lane[2]),
    .weight_address_out (weight_address[2]),
    .weight_data_out    (weight_data[2]),
    .status_in          (engine_status[3]),
    .status_out         (engine_status[2]),
    .engine_waiting     (engine_waiting[2]),
    .engine_serving     (engine_serving[2]),
    .event_held_in      (event_held[1]),
    .event_done_in      (event_done[1]),
    .event_held_out     (event_held[2]),
    .event_done_out     (event_done[2]),
    .ce_valid           (ce_valid[2]),
    .ce_addr            (ce_addr[2]),
    .ce_data            (ce_data[2]),
    .ce_done            (ce_done[2]),
    .store_en           (store_en[2]),
    .store_wr_en        (store_wr_en[2]),
    .store_addr         (store_addr[2]),
    .store_wr_data      (store_wr_data[2]),
    .store_rd_data      (store_rd_data[2]),
    .wt_valid           (wt_valid[2]),
    .wt_addr            (wt_addr[2]),
    .wt_data            (wt_data[2]),
    .wt_done            (wt_done[2])
  );

  band_stage #(.LANE(3)) u_band3 (
    .clk                (core_clk),
    .reset_n            (reset_chain[4]),
    .scan_en            (scan_en),
    .held               (held[3]),
    .held_next          (held_next[3]),
    .noise_var          (noise_var[3]),
    .weight_shift       (weight_shift[3]),
    .address_valid_in   (engine_address_valid_west),
    .address_param_in   (engine_address_param),
    .address_lane_in    (engine_address_lane),
    .address_word_in    (engine_address_word),
    .address_valid_out  (address_valid[3]),
    .address_param_out  (address_param[3]),
    .address_lane_out   (address_lane[3]),
    .address_word_out   (address_word[3]),
    .return_valid_in    (return_valid[2]),
    .return_param_in    (return_param[2]),
    .return_data_in     (return_data[2]),
    .return_valid_out   (return_valid[3]),
    .return_param_out   (return_param[3]),
    .return_data_out    (return_data[3]),
    .weight_valid_in    (engine_weight_valid_west),
    .weight_done_in     (engine_weight_done),
    .weight_lane_in     (engine_weight_lane),
    .weight_address_in  (engine_weight_address),
    .weight_data_in     (engine_weight_data),
    .weight_valid_out   (weight_valid[3]),
    .weight_done_out    (weight_done[3]),
    .weight_lane_out    (weight_lane[3]),
    .weight_address_out (weight_address[3]),
    .weight_data_out    (weight_data[3]),
    .status_in          (engine_status_out),
    .status_out         (engine_status[3]),
    .engine_waiting     (engine_waiting[3]),
    .engine_serving     (engine_serving[3]),
    .event_held_in      (event_held[2]),
    .event_done_in      (event_done[2]),
    .event_held_out     (event_held[3]),
    .event_done_out     (event_done[3]),
    .ce_valid           (ce_valid[3]),
    .ce_addr            (ce_addr[3]),
    .ce_data            (ce_data[3]),
    .ce_done            (ce_done[3]),
    .store_en           (store_en[3]),
    .store_wr_en        (store_wr_en[3]),
    .store_addr         (store_addr[3]),
    .store_wr_data      (store_wr_data[3]),
    .store_rd_data      (store_rd_data[3]),
    .wt_valid           (wt_valid[3]),
    .wt_addr            (wt_addr[3]),
    .wt_data            (wt_data[3]),
    .wt_done            (wt_done[3])
  );

  band_stage #(.LANE(4)) u_band4 (
    .clk                (core_clk),
    .reset_n            (reset_chain[5]),
    .scan_en            (scan_en),
    .held               (held[4]),
    .held_next          (held_next[4]),
    .noise_var          (noise_var[4]),
    .weight_shift       (weight_shift[4]),
    .address_valid_in   (engine_address_valid_east),
    .address_param_in   (engine_address_param),
    .address_lane_in    (engine_address_lane),
    .address_word_in    (engine_address_word),
    .address_valid_out  (address_valid[4]),
    .address_param_out  (address_param[4]),
    .address_lane_out   (address_lane[4]),
    .address_word_out   (address_word[4]),
    .return_valid_in    (return_valid[5]),
    .return_param_in    (return_param[5]),
    .return_data_in     (return_data[5]),
    .return_valid_out   (return_valid[4]),
    .return_param_out   (return_param[4]),
    .return_data_out    (return_data[4]),
    .weight_valid_in    (engine_weight_valid_east),
    .weight_done_in     (engine_weight_done),
    .weight_lane_in     (engine_weight_lane),
    .weight_address_in  (engine_weight_address),
    .weight_data_in     (engine_weight_data),
    .weight_valid_out   (weight_valid[4]),
    .weight_done_out    (weight_done[4]),
    .weight_lane_out    (weight_lane[4]),
    .weight_address_out (weight_address[4]),
    .weight_data_out    (weight_data[4]),
    .status_in          (engine_status_out),
    .status_out         (engine_status[4]),
    .engine_waiting     (engine_waiting[4]),
    .engine_serving     (engine_serving[4]),
    .event_held_in      (event_held[5]),
    .event_done_in      (event_done[5]),
    .event_held_out     (event_held[4]),
    .event_done_out     (event_done[4]),
    .ce_valid           (ce_valid[4]),
    .ce_addr            (ce_addr[4]),
    .ce_data            (ce_data[4]),
    .ce_done            (ce_done[4]),
    .store_en           (store_en[4]),
    .store_wr_en        (store_wr_en[4]),
    .store_addr         (store_addr[4]),
    .store_wr_data      (store_wr_data[4]),
    .store_rd_data      (store_rd_data[4]),
    .wt_valid           (wt_valid[4]),
    .wt_addr            (wt_addr[4]),
    .wt_data            (wt_data[4]),
    .wt_done            (wt_done[4])
  );

  band_stage #(.LANE(5)) u_band5 (
    .clk                (core_clk),
    .reset_n            (reset_chain[6]),
    .scan_en            (scan_en),
    .held               (held[5]),
    .held_next          (held_next[5]),
    .noise_var          (noise_var[5]),
    .weight_shift       (weight_shift[5]),
    .address_valid_in   (address_valid[4]),
    .address_param_in   (address_param[4]),
    .address_lane_in    (address_lane[4]),
    .address_word_in    (address_word[4]),
    .address_valid_out  (address_valid[5]),
    .address_param_out  (address_param[5]),
    .address_lane_out   (address_lane[5]),
    .address_word_out   (address_word[5]),
    .return_valid_in    (return_valid[6]),
    .return_param_in    (return_param[6]),
    .return_data_in     (return_data[6]),
    .return_valid_out   (return_valid[5]),
    .return_param_out   (return_param[5]),
    .return_data_out    (return_data[5]),
    .weight_valid_in    (weight_valid[4]),
    .weight_done_in     (weight_done[4]),
    .weight_lane_in     (weight_lane[4]),
    .weight_address_in  (weight_address[4]),
    .weight_data_in     (weight_data[4]),
    .weight_valid_out   (weight_valid[5]),
    .weight_done_out    (weight_done[5]),
    .weight_lane_out    (weight_lane[5]),
    .weight_address_out (weight_address[5]),
    .weight_data_out    (weight_data[5]),
    .status_in          (engine_status[4]),
    .status_out         (engine_status[5]),
    .engine_waiting     (engine_waiting[5]),
    .engine_serving     (engine_serving[5]),
    .event_held_in      (event_held[6]),
    .event_done_in      (event_done[6]),
    .event_held_out     (event_held[5]),
    .event_done_out     (event_done[5]),
    .ce_valid           (ce_valid[5]),
    .ce_addr            (ce_addr[5]),
    .ce_data            (ce_data[5]),
    .ce_done            (ce_done[5]),
    .store_en           (store_en[5]),
    .store_wr_en        (store_wr_en[5]),
    .store_addr         (store_addr[5]),
    .store_wr_data      (store_wr_data[5]),
    .store_rd_data      (store_rd_data[5]),
    .wt_valid           (wt_valid[5]),
    .wt_addr            (wt_addr[5]),
    .wt_data            (wt_data[5]),
    .wt_done            (wt_done[5])
  );

  band_stage #(.LANE(6)) u_band6 (
    .clk                (core_clk),
    .reset_n            (reset_chain[7]),
    .scan_en            (scan_en),
    .held               (held[6]),
    .held_next          (held_next[6]),
    .noise_var          (noise_var[6]),
    .weight_shift       (weight_shift[6]),
    .address_valid_in   (address_valid[5]),
    .address_param_in   (address_param[5]),
    .address_lane_in    (address_lane[5]),
    .address_word_in    (address_word[5]),
    .address_valid_out  (address_valid[6]),
    .address_param_out  (address_param[6]),
    .address_lane_out   (address_lane[6]),
    .address_word_out   (address_word[6]),
    .return_valid_in    (return_valid[7]),
    .return_param_in    (return_param[7]),
    .return_data_in     (return_data[7]),
    .return_valid_out   (return_valid[6]),
    .return_param_out   (return_param[6]),
    .return_data_out    (return_data[6]),
    .weight_valid_in    (weight_valid[5]),
    .weight_done_in     (weight_done[5]),
    .weight_lane_in     (weight_lane[5]),
    .weight_address_in  (weight_address[5]),
    .weight_data_in     (weight_data[5]),
    .weight_valid_out   (weight_valid[6]),
    .weight_done_out    (weight_done[6]),
    .weight_lane_out    (weight_lane[6]),
    .weight_address_out (weight_address[6]),
    .weight_data_out    (weight_data[6]),
    .status_in          (engine_status[5]),
    .status_out         (engine_status[6]),
    .engine_waiting     (engine_waiting[6]),
    .engine_serving     (engine_serving[6]),
    .event_held_in      (event_held[7]),
    .event_done_in      (event_done[7]),
    .event_held_out     (event_held[6]),
    .event_done_out     (event_done[6]),
    .ce_valid           (ce_valid[6]),
    .ce_addr            (ce_addr[6]),
    .ce_data            (ce_data[6]),
    .ce_done            (ce_done[6]),
    .store_en           (store_en[6]),
    .store_wr_en        (store_wr_en[6]),
    .store_addr         (store_addr[6]),
    .store_wr_data      (store_wr_data[6]),
    .store_rd_data      (store_rd_data[6]),
    .wt_valid           (wt_valid[6]),
    .wt_addr            (wt_addr[6]),
    .wt_data            (wt_data[6]),
    .wt_done            (wt_done[6])
  );

  band_stage #(.LANE(7)) u_band7 (
    .clk                (core_clk),
    .reset_n            (reset_chain[8]),
    .scan_en            (scan_en),
    .held               (held[7]),
    .held_next          (held_next[7]),
    .noise_var          (noise_var[7]),
    .weight_shift       (weight_shift[7]),
    .address_valid_in   (address_valid[6]),
    .address_param_in   (address_param[6]),
    .address_lane_in    (address_lane[6]),
    .address_word_in    (address_word[6]),
    .address_valid_out  (address_valid[7]),
    .address_param_out  (address_param[7]),
    .address_lane_out   (address_lane[7]),
    .address_word_out   (address_word[7]),
    .return_valid_in    (1'b0),
    .return_param_in    (1'b0),
    .return_data_in     ('0),
    .return_valid_out   (return_valid[7]),
    .return_param_out   (return_param[7]),
    .return_data_out    (return_data[7]),
    .weight_valid_in    (weight_valid[6]),
    .weight_done_in     (weight_done[6]),
    .weight_lane_in     (weight_lane[6]),
    .weight_address_in  (weight_address[6]),
    .weight_data_in     (weight_data[6]),
    .weight_valid_out   (weight_valid[7]),
    .weight_done_out    (weight_done[7]),
    .weight_lane_out    (weight_lane[7]),
    .weight_address_out (weight_address[7]),
    .weight_data_out    (weight_data[7]),
    .status_in          (engine_status[6]),
    .status_out         (engine_status[7]),
    .engine_waiting     (engine_waiting[7]),
    .engine_serving     (engine_serving[7]),
    .event_held_in      (8'd0),
    .event_done_in      (8'd0),
    .event_held_out     (event_held[7]),
    .event_done_out     (event_done[7]),
    .ce_valid           (ce_valid[7]),
    .ce_addr            (ce_addr[7]),
    .ce_data            (ce_data[7]),
    .ce_done            (ce_done[7]),
    .store_en           (store_en[7]),
    .store_wr_en        (store_wr_en[7]),
    .store_addr         (store_addr[7]),
    .store_wr_data      (store_wr_data[7]),
    .store_rd_data      (store_rd_data[7]),
    .wt_valid           (wt_valid[7]),
    .wt_addr            (wt_addr[7]),
    .wt_data            (wt_data[7]),
    .wt_done            (wt_done[7])
  );

  // CE STORES
  sram_1p_256x64 u_ce_store0 (
    .clk     (core_clk),
    .en      (store_en[0]),
    .wr_en   (store_wr_en[0]),
    .addr    (store_addr[0]),
    .wr_data (store_wr_data[0]),
    .rd_data (store_rd_data[0])
  );

  sram_1p_256x64 u_ce_store1 (
    .clk     (core_clk),
    .en      (store_en[1]),
    .wr_en   (store_wr_en[1]),
    .addr    (store_addr[1]),
    .wr_data (store_wr_data[1]),
    .rd_data (store_rd_data[1])
  );

  sram_1p_256x64 u_ce_store2 (
    .clk     (core_clk),
    .en      (store_en[2]),
    .wr_en   (store_wr_en[2]),
    .addr    (store_addr[2]),
    .wr_data (store_wr_data[2]),
    .rd_data (store_rd_data[2])
  );

  sram_1p_256x64 u_ce_store3 (
    .clk     (core_clk),
    .en      (store_en[3]),
    .wr_en   (store_wr_en[3]),
    .addr    (store_addr[3]),
    .wr_data (store_wr_data[3]),
    .rd_data (store_rd_data[3])
  );

  sram_1p_256x64 u_ce_store4 (
    .clk     (core_clk),
    .en      (store_en[4]),
    .wr_en   (store_wr_en[4]),
    .addr    (store_addr[4]),
    .wr_data (store_wr_data[4]),
    .rd_data (store_rd_data[4])
  );

  sram_1p_256x64 u_ce_store5 (
    .clk     (core_clk),
    .en      (store_en[5]),
    .wr_en   (store_wr_en[5]),
    .addr    (store_addr[5]),
    .wr_data (store_wr_data[5]),
    .rd_data (store_rd_data[5])
  );

  sram_1p_256x64 u_ce_store6 (
    .clk     (core_clk),
    .en      (store_en[6]),
    .wr_en   (store_wr_en[6]),
    .addr    (store_addr[6]),
    .wr_data (store_wr_data[6]),
    .rd_data (store_rd_data[6])
  );

  sram_1p_256x64 u_ce_store7 (
    .clk     (core_clk),
    .en      (store_en[7]),
    .wr_en   (store_wr_en[7]),
    .addr    (store_addr[7]),
    .wr_data (store_wr_data[7]),
    .rd_data (store_rd_data[7])
  );

  // WEIGHT ENGINE
  weight_engine u_engine (
    .clk                (core_clk),
    .reset_n            (reset_chain[4]),
    .scan_en            (scan_en),
    .event_held_west    (event_held[3]),
    .event_done_west    (event_done[3]),
    .event_held_east    (event_held[4]),
    .event_done_east    (event_done[4]),
    .return_valid_west  (return_valid[3]),
    .return_param_west  (return_param[3]),
    .return_data_west   (return_data[3]),
    .return_valid_east  (return_valid[4]),
    .return_param_east  (return_param[4]),
    .return_data_east   (return_data[4]),
    .address_valid_west (engine_address_valid_west),
    .address_valid_east (engine_address_valid_east),
    .address_param      (engine_address_param),
    .address_lane       (engine_address_lane),
    .address_word       (engine_address_word),
    .weight_valid_west  (engine_weight_valid_west),
    .weight_valid_east  (engine_weight_valid_east),
    .weight_done        (engine_weight_done),
    .weight_lane        (engine_weight_lane),
    .weight_address     (engine_weight_address),
    .weight_data        (engine_weight_data),
    .status             (engine_status_out)
  );

  // LANE SCAN PIPELINE
  // Lane k's chains run on ports 6k to 6k+5 through one register each way, because
  // the far lanes sit up to 650 um from the west-edge scan pins.
  scan_pipe u_scan_pipe0 (
    .clk      (core_clk),
    .port_in  (scan_in[5:0]),
    .lane_in  (lane_scan_in[0]),
    .lane_out (lane_scan_out[0]),
    .port_out (scan_out[5:0])
  );

  scan_pipe u_scan_pipe1 (
    .clk      (core_clk),
    .port_in  (scan_in[11:6]),
    .lane_in  (lane_scan_in[1]),
    .lane_out (lane_scan_out[1]),
    .port_out (scan_out[11:6])
  );

  scan_pipe u_scan_pipe2 (
    .clk      (core_clk),
    .port_in  (scan_in[17:12]),
    .lane_in  (lane_scan_in[2]),
    .lane_out (lane_scan_out[2]),
    .port_out (scan_out[17:12])
  );

  scan_pipe u_scan_pipe3 (
    .clk      (core_clk),
    .port_in  (scan_in[23:18]),
    .lane_in  (lane_scan_in[3]),
    .lane_out (lane_scan_out[3]),
    .port_out (scan_out[23:18])
  );

  scan_pipe u_scan_pipe4 (
    .clk      (core_clk),
    .port_in  (scan_in[29:24]),
    .lane_in  (lane_scan_in[4]),
    .lane_out (lane_scan_out[4]),
    .port_out (scan_out[29:24])
  );

  scan_pipe u_scan_pipe5 (
    .clk      (core_clk),
    .port_in  (scan_in[35:30]),
    .lane_in  (lane_scan_in[5]),
    .lane_out (lane_scan_out[5]),
    .port_out (scan_out[35:30])
  );

  scan_pipe u_scan_pipe6 (
    .clk      (core_clk),
    .port_in  (scan_in[41:36]),
    .lane_in  (lane_scan_in[6]),
    .lane_out (lane_scan_out[6]),
    .port_out (scan_out[41:36])
  );

  scan_pipe u_scan_pipe7 (
    .clk      (core_clk),
    .port_in  (scan_in[47:42]),
    .lane_in  (lane_scan_in[7]),
    .lane_out (lane_scan_out[7]),
    .port_out (scan_out[47:42])
  );

  // LANES
  fde_lane u_lane0 (
    .clk_core          (core_clk),
    .fclk              (adc0_fclk),
    .adc_data          (adc0_data),
    .rst_n             (reset_chain[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[0]),
    .scan_out          (lane_scan_out[0]),
    .ctl_enable        (lane_enable[0]),
    .ctl_lane_reset    (lane_reset[0]),
    .ctl_restart       (lane_restart[0]),
    .ctl_start_count   (start_count[0]),
    .ctl_start_load    (start_load[0]),
    .ctl_fft_shift     (fft_shift[0]),
    .ctl_ifft_shift    (ifft_shift[0]),
    .ctl_ce_arm        (ce_arm[0]),
    .ctl_ce_block      (ce_block[0]),
    .ctl_swap_arm      (swap_arm[0]),
    .ctl_swap_block    (swap_block[0]),
    .ctl_qam16         (qam16[0]),
    .ctl_kp            (kp[0]),
    .ctl_ki            (ki[0]),
    .ctl_slice_unit    (slice_unit[0]),
    .stat_sample_count (sample_count[0]),
    .stat_block        (block_count[0]),
    .stat_flags        (lane_flags[0]),
    .stat_events       (lane_events[0]),
    .ce_valid          (ce_valid[0]),
    .ce_addr           (ce_addr[0]),
    .ce_data           (ce_data[0]),
    .ce_done           (ce_done[0]),
    .wt_valid          (wt_valid[0]),
    .wt_addr           (wt_addr[0]),
    .wt_data           (wt_data[0]),
    .wt_done           (wt_done[0]),
    .sym_valid         (sym0_valid),
    .sym_ready         (sym0_ready),
    .sym_last          (sym0_last),
    .sym_data          (sym0_data)
  );

  fde_lane u_lane1 (
    .clk_core          (core_clk),
    .fclk              (adc1_fclk),
    .adc_data          (adc1_data),
    .rst_n             (reset_chain[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[1]),
    .scan_out          (lane_scan_out[1]),
    .ctl_enable        (lane_enable[1]),
    .ctl_lane_reset    (lane_reset[1]),
    .ctl_restart       (lane_restart[1]),
    .ctl_start_count   (start_count[1]),
    .ctl_start_load    (start_load[1]),
    .ctl_fft_shift     (fft_shift[1]),
    .ctl_ifft_shift    (ifft_shift[1]),
    .ctl_ce_arm        (ce_arm[1]),
    .ctl_ce_block      (ce_block[1]),
    .ctl_swap_arm      (swap_arm[1]),
    .ctl_swap_block    (swap_block[1]),
    .ctl_qam16         (qam16[1]),
    .ctl_kp            (kp[1]),
    .ctl_ki            (ki[1]),
    .ctl_slice_unit    (slice_unit[1]),
    .stat_sample_count (sample_count[1]),
    .stat_block        (block_count[1]),
    .stat_flags        (lane_flags[1]),
    .stat_events       (lane_events[1]),
    .ce_valid          (ce_valid[1]),
    .ce_addr           (ce_addr[1]),
    .ce_data           (ce_data[1]),
    .ce_done           (ce_done[1]),
    .wt_valid          (wt_valid[1]),
    .wt_addr           (wt_addr[1]),
    .wt_data           (wt_data[1]),
    .wt_done           (wt_done[1]),
    .sym_valid         (sym1_valid),
    .sym_ready         (sym1_ready),
    .sym_last          (sym1_last),
    .sym_data          (sym1_data)
  );

  fde_lane u_lane2 (
    .clk_core          (core_clk),
    .fclk              (adc2_fclk),
    .adc_data          (adc2_data),
    .rst_n             (reset_chain[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[2]),
    .scan_out          (lane_scan_out[2]),
    .ctl_enable        (lane_enable[2]),
    .ctl_lane_reset    (lane_reset[2]),
    .ctl_restart       (lane_restart[2]),
    .ctl_start_count   (start_count[2]),
    .ctl_start_load    (start_load[2]),
    .ctl_fft_shift     (fft_shift[2]),
    .ctl_ifft_shift    (ifft_shift[2]),
    .ctl_ce_arm        (ce_arm[2]),
    .ctl_ce_block      (ce_block[2]),
    .ctl_swap_arm      (swap_arm[2]),
    .ctl_swap_block    (swap_block[2]),
    .ctl_qam16         (qam16[2]),
    .ctl_kp            (kp[2]),
    .ctl_ki            (ki[2]),
    .ctl_slice_unit    (slice_unit[2]),
    .stat_sample_count (sample_count[2]),
    .stat_block        (block_count[2]),
    .stat_flags        (lane_flags[2]),
    .stat_events       (lane_events[2]),
    .ce_valid          (ce_valid[2]),
    .ce_addr           (ce_addr[2]),
    .ce_data           (ce_data[2]),
    .ce_done           (ce_done[2]),
    .wt_valid          (wt_valid[2]),
    .wt_addr           (wt_addr[2]),
    .wt_data           (wt_data[2]),
    .wt_done           (wt_done[2]),
    .sym_valid         (sym2_valid),
    .sym_ready         (sym2_ready),
    .sym_last          (sym2_last),
    .sym_data          (sym2_data)
  );

  fde_lane u_lane3 (
    .clk_core          (core_clk),
    .fclk              (adc3_fclk),
    .adc_data          (adc3_data),
    .rst_n             (reset_chain[4]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[3]),
    .scan_out          (lane_scan_out[3]),
    .ctl_enable        (lane_enable[3]),
    .ctl_lane_reset    (lane_reset[3]),
    .ctl_restart       (lane_restart[3]),
    .ctl_start_count   (start_count[3]),
    .ctl_start_load    (start_load[3]),
    .ctl_fft_shift     (fft_shift[3]),
    .ctl_ifft_shift    (ifft_shift[3]),
    .ctl_ce_arm        (ce_arm[3]),
    .ctl_ce_block      (ce_block[3]),
    .ctl_swap_arm      (swap_arm[3]),
    .ctl_swap_block    (swap_block[3]),
    .ctl_qam16         (qam16[3]),
    .ctl_kp            (kp[3]),
    .ctl_ki            (ki[3]),
    .ctl_slice_unit    (slice_unit[3]),
    .stat_sample_count (sample_count[3]),
    .stat_block        (block_count[3]),
    .stat_flags        (lane_flags[3]),
    .stat_events       (lane_events[3]),
    .ce_valid          (ce_valid[3]),
    .ce_addr           (ce_addr[3]),
    .ce_data           (ce_data[3]),
    .ce_done           (ce_done[3]),
    .wt_valid          (wt_valid[3]),
    .wt_addr           (wt_addr[3]),
    .wt_data           (wt_data[3]),
    .wt_done           (wt_done[3]),
    .sym_valid         (sym3_valid),
    .sym_ready         (sym3_ready),
    .sym_last          (sym3_last),
    .sym_data          (sym3_data)
  );

  fde_lane u_lane4 (
    .clk_core          (core_clk),
    .fclk              (adc4_fclk),
    .adc_data          (adc4_data),
    .rst_n             (reset_chain[5]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[4]),
    .scan_out          (lane_scan_out[4]),
    .ctl_enable        (lane_enable[4]),
    .ctl_lane_reset    (lane_reset[4]),
    .ctl_restart       (lane_restart[4]),
    .ctl_start_count   (start_count[4]),
    .ctl_start_load    (start_load[4]),
    .ctl_fft_shift     (fft_shift[4]),
    .ctl_ifft_shift    (ifft_shift[4]),
    .ctl_ce_arm        (ce_arm[4]),
    .ctl_ce_block      (ce_block[4]),
    .ctl_swap_arm      (swap_arm[4]),
    .ctl_swap_block    (swap_block[4]),
    .ctl_qam16         (qam16[4]),
    .ctl_kp            (kp[4]),
    .ctl_ki            (ki[4]),
    .ctl_slice_unit    (slice_unit[4]),
    .stat_sample_count (sample_count[4]),
    .stat_block        (block_count[4]),
    .stat_flags        (lane_flags[4]),
    .stat_events       (lane_events[4]),
    .ce_valid          (ce_valid[4]),
    .ce_addr           (ce_addr[4]),
    .ce_data           (ce_data[4]),
    .ce_done           (ce_done[4]),
    .wt_valid          (wt_valid[4]),
    .wt_addr           (wt_addr[4]),
    .wt_data           (wt_data[4]),
    .wt_done           (wt_done[4]),
    .sym_valid         (sym4_valid),
    .sym_ready         (sym4_ready),
    .sym_last          (sym4_last),
    .sym_data          (sym4_data)
  );

  fde_lane u_lane5 (
    .clk_core          (core_clk),
    .fclk              (adc5_fclk),
    .adc_data          (adc5_data),
    .rst_n             (reset_chain[6]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[5]),
    .scan_out          (lane_scan_out[5]),
    .ctl_enable        (lane_enable[5]),
    .ctl_lane_reset    (lane_reset[5]),
    .ctl_restart       (lane_restart[5]),
    .ctl_start_count   (start_count[5]),
    .ctl_start_load    (start_load[5]),
    .ctl_fft_shift     (fft_shift[5]),
    .ctl_ifft_shift    (ifft_shift[5]),
    .ctl_ce_arm        (ce_arm[5]),
    .ctl_ce_block      (ce_block[5]),
    .ctl_swap_arm      (swap_arm[5]),
    .ctl_swap_block    (swap_block[5]),
    .ctl_qam16         (qam16[5]),
    .ctl_kp            (kp[5]),
    .ctl_ki            (ki[5]),
    .ctl_slice_unit    (slice_unit[5]),
    .stat_sample_count (sample_count[5]),
    .stat_block        (block_count[5]),
    .stat_flags        (lane_flags[5]),
    .stat_events       (lane_events[5]),
    .ce_valid          (ce_valid[5]),
    .ce_addr           (ce_addr[5]),
    .ce_data           (ce_data[5]),
    .ce_done           (ce_done[5]),
    .wt_valid          (wt_valid[5]),
    .wt_addr           (wt_addr[5]),
    .wt_data           (wt_data[5]),
    .wt_done           (wt_done[5]),
    .sym_valid         (sym5_valid),
    .sym_ready         (sym5_ready),
    .sym_last          (sym5_last),
    .sym_data          (sym5_data)
  );

  fde_lane u_lane6 (
    .clk_core          (core_clk),
    .fclk              (adc6_fclk),
    .adc_data          (adc6_data),
    .rst_n             (reset_chain[7]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[6]),
    .scan_out          (lane_scan_out[6]),
    .ctl_enable        (lane_enable[6]),
    .ctl_lane_reset    (lane_reset[6]),
    .ctl_restart       (lane_restart[6]),
    .ctl_start_count   (start_count[6]),
    .ctl_start_load    (start_load[6]),
    .ctl_fft_shift     (fft_shift[6]),
    .ctl_ifft_shift    (ifft_shift[6]),
    .ctl_ce_arm        (ce_arm[6]),
    .ctl_ce_block      (ce_block[6]),
    .ctl_swap_arm      (swap_arm[6]),
    .ctl_swap_block    (swap_block[6]),
    .ctl_qam16         (qam16[6]),
    .ctl_kp            (kp[6]),
    .ctl_ki            (ki[6]),
    .ctl_slice_unit    (slice_unit[6]),
    .stat_sample_count (sample_count[6]),
    .stat_block        (block_count[6]),
    .stat_flags        (lane_flags[6]),
    .stat_events       (lane_events[6]),
    .ce_valid          (ce_valid[6]),
    .ce_addr           (ce_addr[6]),
    .ce_data           (ce_data[6]),
    .ce_done           (ce_done[6]),
    .wt_valid          (wt_valid[6]),
    .wt_addr           (wt_addr[6]),
    .wt_data           (wt_data[6]),
    .wt_done           (wt_done[6]),
    .sym_valid         (sym6_valid),
    .sym_ready         (sym6_ready),
    .sym_last          (sym6_last),
    .sym_data          (sym6_data)
  );

  fde_lane u_lane7 (
    .clk_core          (core_clk),
    .fclk              (adc7_fclk),
    .adc_data          (adc7_data),
    .rst_n             (reset_chain[8]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[7]),
    .scan_out          (lane_scan_out[7]),
    .ctl_enable        (lane_enable[7]),
    .ctl_lane_reset    (lane_reset[7]),
    .ctl_restart       (lane_restart[7]),
    .ctl_start_count   (start_count[7]),
    .ctl_start_load    (start_load[7]),
    .ctl_fft_shift     (fft_shift[7]),
    .ctl_ifft_shift    (ifft_shift[7]),
    .ctl_ce_arm        (ce_arm[7]),
    .ctl_ce_block      (ce_block[7]),
    .ctl_swap_arm      (swap_arm[7]),
    .ctl_swap_block    (swap_block[7]),
    .ctl_qam16         (qam16[7]),
    .ctl_kp            (kp[7]),
    .ctl_ki            (ki[7]),
    .ctl_slice_unit    (slice_unit[7]),
    .stat_sample_count (sample_count[7]),
    .stat_block        (block_count[7]),
    .stat_flags        (lane_flags[7]),
    .stat_events       (lane_events[7]),
    .ce_valid          (ce_valid[7]),
    .ce_addr           (ce_addr[7]),
    .ce_data           (ce_data[7]),
    .ce_done           (ce_done[7]),
    .wt_valid          (wt_valid[7]),
    .wt_addr           (wt_addr[7]),
    .wt_data           (wt_data[7]),
    .wt_done           (wt_done[7]),
    .sym_valid         (sym7_valid),
    .sym_ready         (sym7_ready),
    .sym_last          (sym7_last),
    .sym_data          (sym7_data)
  );

  // TOP SCAN CHAINS
  // Chains 48 to 51 are stitched through the top's flops after synthesis.
  assign scan_out[51:48] = 4'd0;

endmodule
