// Timing recovery bank

module trb_top
  import trb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         refclk,
  input  logic         ref_rst_n,
  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tuser,
  output logic [23:0]  tune_word,
  output logic         tune_req,
  input  logic         tune_ack,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Synchronize the resets
  logic reset_n;
  logic part_reset_n;

  trb_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .part_reset_n (part_reset_n)
  );

  // Register the input beats
  logic [511:0]            beat_data;
  logic                    beat_valid;
  logic                    beat_user;
  logic                    sample_accept;
  logic [7:0]              frame_low;
  logic [7:0]              ctl_capture;
  logic [7:0]              armed;
  logic [7:0][INDEX_W-1:0] offset;

  trb_input_stage u_input_stage (
    .clk           (clk),
    .rst_n         (reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .armed         (armed),
    .offset        (offset),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_user     (beat_user),
    .sample_accept (sample_accept),
    .frame_low     (frame_low),
    .ctl_capture   (ctl_capture)
  );

  // Decode the configuration
  logic [7:0]              enable_next;
  logic [7:0][INDEX_W-1:0] acq_start;
  logic [7:0][4:0]         deskew;
  logic [7:0][11:0]        static_offset;
  logic [2:0]              gain_phase;
  logic [2:0]              gain_int;
  logic [2:0]              gain_prop;
  logic [23:0]             tune_base;
  logic [15:0]             acq_threshold_next;
  logic [15:0]             trk_threshold_next;
  logic [3:0]              confirm_hits;
  logic [3:0]              track_misses;
  logic                    status_request;

  trb_config u_config (
    .clk                (clk),
    .rst_n              (reset_n),
    .beat_data          (beat_data),
    .beat_valid         (beat_valid),
    .beat_user          (beat_user),
    .port_data          (s_axis_tdata),
    .port_valid         (s_axis_tvalid),
    .port_user          (s_axis_tuser),
    .enable_next        (enable_next),
    .acq_start          (acq_start),
    .deskew             (deskew),
    .static_offset      (static_offset),
    .gain_phase         (gain_phase),
    .gain_int           (gain_int),
    .gain_prop          (gain_prop),
    .tune_base          (tune_base),
    .acq_threshold_next (acq_threshold_next),
    .trk_threshold_next (trk_threshold_next),
    .confirm_hits       (confirm_hits),
    .track_misses       (track_misses),
    .status_request     (status_request)
  );

  // Sequence the windows
  logic [7:0]               est_valid;
  logic [7:0][LAG_W-1:0]    est_lag;
  logic [7:0][FRAC_W-1:0]   est_frac;
  logic [7:0][PEAK_W-1:0]   est_peak;
  logic [7:0]               est_edge;
  logic [7:0][1:0]          state;
  logic [7:0]               ctl_pass;
  logic [7:0][LAG_W-1:0]    ctl_lag_base;
  logic [7:0][LENGTH_W-1:0] ctl_length;
  logic [7:0]               ctl_last;
  logic [7:0]               estimate_taken;
  logic [7:0][PEAK_W-1:0]   estimate_peak;
  logic [7:0]               track_start;
  logic [7:0]               report_valid;
  logic [7:0]               report_hit;
  logic [7:0][11:0]         report_error;
  logic [3:0][12:0]         report_error_sum;
  logic                     report_cycle;

  trb_acquisition u_acquisition (
    .clk                (clk),
    .rst_n              (reset_n),
    .sample_accept      (sample_accept),
    .frame_low          (frame_low),
    .window_started     (ctl_capture),
    .enable_next        (enable_next),
    .acq_start          (acq_start),
    .acq_threshold_next (acq_threshold_next),
    .trk_threshold_next (trk_threshold_next),
    .confirm_hits       (confirm_hits),
    .track_misses       (track_misses),
    .est_valid          (est_valid),
    .est_lag            (est_lag),
    .est_frac           (est_frac),
    .est_peak           (est_peak),
    .est_edge           (est_edge),
    .armed              (armed),
    .offset             (offset),
    .state              (state),
    .ctl_pass           (ctl_pass),
    .ctl_lag_base       (ctl_lag_base),
    .ctl_length         (ctl_length),
    .ctl_last           (ctl_last),
    .estimate_taken     (estimate_taken),
    .estimate_peak      (estimate_peak),
    .track_start        (track_start),
    .report_valid       (report_valid),
    .report_hit         (report_hit),
    .report_error       (report_error),
    .report_error_sum   (report_error_sum),
    .report_cycle       (report_cycle)
  );

  // Close the loop
  logic [7:0]              ph_load;
  logic [7:0][PHASE_W-1:0] ph_word;
  logic [7:0]              slip;
  logic                    tune_request;
  logic [23:0]             tune_request_word;
  logic                    tune_acknowledge;
  logic                    tune_reset_n;

  trb_loop u_loop (
    .clk               (clk),
    .rst_n             (reset_n),
    .ref_reset_n       (tune_reset_n),
    .report_valid      (report_valid),
    .report_hit        (report_hit),
    .report_error      (report_error),
    .report_error_sum  (report_error_sum),
    .report_cycle      (report_cycle),
    .track_start       (track_start),
    .state             (state),
    .static_offset     (static_offset),
    .gain_phase        (gain_phase),
    .gain_int          (gain_int),
    .gain_prop         (gain_prop),
    .tune_base         (tune_base),
    .tune_acknowledge  (tune_acknowledge),
    .ph_load           (ph_load),
    .ph_word           (ph_word),
    .slip              (slip),
    .tune_request      (tune_request),
    .tune_request_word (tune_request_word)
  );

  // Hand over the tuning word
  trb_tune u_tune (
    .refclk       (refclk),
    .ref_rst_n    (ref_rst_n),
    .request      (tune_request),
    .request_word (tune_request_word),
    .tune_ack     (tune_ack),
    .tune_word    (tune_word),
    .tune_req     (tune_req),
    .acknowledge  (tune_acknowledge),
    .reset_n      (tune_reset_n)
  );

  // Connect the partitions
  logic [3:0][63:0] part_tdata;
  logic [3:0]       part_tvalid;

  trb_part u_part0 (
    .clk          (clk),
    .rst_n        (part_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .s_tdata      (beat_data[127:0]),
    .s_tvalid     (beat_valid),
    .s_tuser      (beat_user),
    .m_tdata      (part_tdata[0]),
    .m_tvalid     (part_tvalid[0]),
    .est_valid    (est_valid[1:0]),
    .est_lag      (est_lag[1:0]),
    .est_frac     (est_frac[1:0]),
    .est_peak     (est_peak[1:0]),
    .est_edge     (est_edge[1:0]),
    .ph_load      (ph_load[1:0]),
    .ph_word      (ph_word[1:0]),
    .ctl_capture  (ctl_capture[1:0]),
    .ctl_pass     (ctl_pass[1:0]),
    .ctl_lag_base (ctl_lag_base[1:0]),
    .ctl_length   (ctl_length[1:0]),
    .ctl_last     (ctl_last[1:0])
  );

  trb_part u_part1 (
    .clk          (clk),
    .rst_n        (part_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .s_tdata      (beat_data[255:128]),
    .s_tvalid     (beat_valid),
    .s_tuser      (beat_user),
    .m_tdata      (part_tdata[1]),
    .m_tvalid     (part_tvalid[1]),
    .est_valid    (est_valid[3:2]),
    .est_lag      (est_lag[3:2]),
    .est_frac     (est_frac[3:2]),
    .est_peak     (est_peak[3:2]),
    .est_edge     (est_edge[3:2]),
    .ph_load      (ph_load[3:2]),
    .ph_word      (ph_word[3:2]),
    .ctl_capture  (ctl_capture[3:2]),
    .ctl_pass     (ctl_pass[3:2]),
    .ctl_lag_base (ctl_lag_base[3:2]),
    .ctl_length   (ctl_length[3:2]),
    .ctl_last     (ctl_last[3:2])
  );

  trb_part u_part2 (
    .clk          (clk),
    .rst_n        (part_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .s_tdata      (beat_data[383:256]),
    .s_tvalid     (beat_valid),
    .s_tuser      (beat_user),
    .m_tdata      (part_tdata[2]),
    .m_tvalid     (part_tvalid[2]),
    .est_valid    (est_valid[5:4]),
    .est_lag      (est_lag[5:4]),
    .est_frac     (est_frac[5:4]),
    .est_peak     (est_peak[5:4]),
    .est_edge     (est_edge[5:4]),
    .ph_load      (ph_load[5:4]),
    .ph_word      (ph_word[5:4]),
    .ctl_capture  (ctl_capture[5:4]),
    .ctl_pass     (ctl_pass[5:4]),
    .ctl_lag_base (ctl_lag_base[5:4]),
    .ctl_length   (ctl_length[5:4]),
    .ctl_last     (ctl_last[5:4])
  );

  trb_part u_part3 (
    .clk          (clk),
    .rst_n        (part_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .s_tdata      (beat_data[511:384]),
    .s_tvalid     (beat_valid),
    .s_tuser      (beat_user),
    .m_tdata      (part_tdata[3]),
    .m_tvalid     (part_tvalid[3]),
    .est_valid    (est_valid[7:6]),
    .est_lag      (est_lag[7:6]),
    .est_frac     (est_frac[7:6]),
    .est_peak     (est_peak[7:6]),
    .est_edge     (est_edge[7:6]),
    .ph_load      (ph_load[7:6]),
    .ph_word      (ph_word[7:6]),
    .ctl_capture  (ctl_capture[7:6]),
    .ctl_pass     (ctl_pass[7:6]),
    .ctl_lag_base (ctl_lag_base[7:6]),
    .ctl_length   (ctl_length[7:6]),
    .ctl_last     (ctl_last[7:6])
  );
  // Delay each lane
  logic [7:0]       write_valid;
  logic [7:0][45:0] write_word;
  logic [7:0][45:0] read_word;
  logic [7:0]       read_zero;

  trb_deskew u_deskew0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .write_valid (write_valid[0]),
    .write_word  (write_word[0]),
    .deskew      (deskew[0]),
    .read_word   (read_word[0]),
    .read_zero   (read_zero[0])
  );

  trb_deskew u_deskew1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .write_valid (write_valid[1]),
    .write_word  (write_word[1]),
    .deskew      (deskew[1]),
    .read_word   (read_word[1]),
    .read_zero   (read_zero[1])
  );

  trb_deskew u_deskew2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .write_valid (write_valid[2]),
    .write_word  (write_word[2]),
    .deskew      (deskew[2]),
    .read_word   (read_word[2]),
    .read_zero   (read_zero[2])
  );

  trb_deskew u_deskew3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .write_valid (write_valid[3]),
    .write_word  (write_word[3]),
    .deskew      (deskew[3]),
    .read_word   (read_word[3]),
    .read_zero   (read_zero[3])
  );

  trb_deskew u_deskew4 (
    .clk         (clk),
    .rst_n       (reset_n),
    .write_valid (write_valid[4]),
    .write_word  (write_word[4]),
    .deskew      (deskew[4]),
    .read_word   (read_word[4]),
    .read_zero   (read_zero[4])
  );

  trb_deskew u_deskew5 (
    .clk         (clk),
    .rst_n       (reset_n),
    .write_valid (write_valid[5]),
    .write_word  (write_word[5]),
    .deskew      (deskew[5]),
    .read_word   (read_word[5]),
    .read_zero   (read_zero[5])
  );

  trb_deskew u_deskew6 (
    .clk         (clk),
    .rst_n       (reset_n),
    .write_valid (write_valid[6]),
    .write_word  (write_word[6]),
    .deskew      (deskew[6]),
    .read_word   (read_word[6]),
    .read_zero   (read_zero[6])
  );

  trb_deskew u_deskew7 (
    .clk         (clk),
    .rst_n       (reset_n),
    .write_valid (write_valid[7]),
    .write_word  (write_word[7]),
    .deskew      (deskew[7]),
    .read_word   (read_word[7]),
    .read_zero   (read_zero[7])
  );
  // Drive the output
  logic                    symbol_valid;
  logic [7:0]              read_locked;
  logic [7:0]              read_marker;
  logic [7:0][INDEX_W-1:0] read_index;
  logic                    packet_send;
  logic [255:0]            packet;

  trb_output_stage u_output_stage (
    .clk           (clk),
    .rst_n         (reset_n),
    .sample_valid  (beat_valid & ~beat_user),
    .part_tdata    (part_tdata),
    .part_tvalid   (part_tvalid),
    .state         (state),
    .offset        (offset),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .read_word     (read_word),
    .read_zero     (read_zero),
    .symbol_valid  (symbol_valid),
    .read_locked   (read_locked),
    .read_marker   (read_marker),
    .read_index    (read_index),
    .packet_send   (packet_send),
    .packet        (packet),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser)
  );

  // Send the status
  trb_status u_status (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .state          (state),
    .slip           (slip),
    .estimate_taken (estimate_taken),
    .estimate_peak  (estimate_peak),
    .status_request (status_request),
    .symbol_valid   (symbol_valid),
    .read_locked    (read_locked),
    .read_marker    (read_marker),
    .read_index     (read_index),
    .packet_send    (packet_send),
    .packet         (packet)
  );

  // Leave the top's scan outputs to the flow, which stitches the chains
  assign scan_out[19:16] = '0;

endmodule
