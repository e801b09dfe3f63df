// ============================================================================
// fae_gate_binds.sv: gate occupancy checkers bound into every gated unit
// ============================================================================

// ============================================================================
// Retry histogram, one a lane
// ============================================================================
bind fae_retry_hist fae_retry_hist_gate_check u_gate_check (
  .clk              (clk),
  .gated_clk        (unit_clk),
  .scan_en          (scan_en),
  .reset_n          (reset_n),
  .hold             (hold),
  .mbist_active     (mbist_active),
  .event_valid      (event_valid),
  .clear_valid      (clear_valid),
  .access_request   (access_request),
  .queue_count      (queue_count_q),
  .access_pending   (access_pending_q),
  .macro_valid      (m_valid_q),
  .accumulate_valid (a_valid_q),
  .write_valid      (w_valid_q),
  .access_done      (access_done),
  .bank0_enable     (u_sram_bank0.macro_ce),
  .bank1_enable     (u_sram_bank1.macro_ce)
);

// ============================================================================
// Error histogram, one a lane
// ============================================================================
bind fae_error_hist fae_error_hist_gate_check u_gate_check (
  .clk              (clk),
  .gated_clk        (unit_clk),
  .scan_en          (scan_en),
  .reset_n          (reset_n),
  .hold             (hold),
  .mbist_active     (mbist_active),
  .event_valid      (event_valid),
  .clear_valid      (clear_valid),
  .access_request   (access_request),
  .queue_count      (queue_count_q),
  .access_pending   (access_pending_q),
  .macro_valid      (m_valid_q),
  .accumulate_valid (a_valid_q),
  .write_valid      (w_valid_q),
  .access_done      (access_done),
  .macro_enable     (u_sram.macro_ce)
);

// ============================================================================
// Fail log, one a lane
// ============================================================================
bind fae_fail_log fae_fail_log_gate_check u_gate_check (
  .clk              (clk),
  .gated_clk        (unit_clk),
  .scan_en          (scan_en),
  .reset_n          (reset_n),
  .hold             (hold),
  .mbist_active     (mbist_active),
  .record_valid     (record_valid),
  .log_flush        (log_flush),
  .counter_clear    (counter_clear),
  .clear_valid      (clear_valid),
  .access_request   (access_request),
  .head_pop         (head_pop),
  .log_count        (log_count),
  .drain_read1      (drain_read1_q),
  .drain_read2      (drain_read2_q),
  .head_valid       (head_valid),
  .access_pending   (access_pending_q),
  .access_read1     (access_read1_q),
  .access_read2     (access_read2_q),
  .access_done      (access_done),
  .macro_enable     (u_sram.macro_ce)
);

// ============================================================================
// MBIST engine
// ============================================================================
bind fae_mbist fae_mbist_gate_check u_gate_check (
  .clk                   (core_clk),
  .gated_clk             (engine_clk),
  .scan_en               (scan_en),
  .reset_n               (core_reset_n),
  .start                 (start),
  .busy                  (busy_q),
  .mbist_active          (mbist_active_q),
  .running               (running),
  .issuing               (issuing),
  .deep_compare_reads    (g_sequencer[0].check_read_q),
  .shallow_compare_reads (g_sequencer[1].check_read_q),
  .clear_results         (clear_results_q)
);
