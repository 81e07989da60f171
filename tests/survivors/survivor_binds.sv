// Survivor check binds

bind result_store result_store_hold_check u_hold_check (
  .clk         (clk),
  .reset       (reset),
  .lane_valid  (lane_valid),
  .write_buffer(write_buffer),
  .entry_valid (entry_valid),
  .entry_read  (entry_read)
);

bind codebook codebook_order_check u_order_check (
  .core_clk       (core_clk),
  .core_reset     (core_reset),
  .ctrl_reset     (ctrl_reset),
  .write          (write),
  .read           (read),
  .commit_request (commit_request),
  .request_pending(request_pending),
  .acknowledge    (acknowledge),
  .read_issued    (read_issued),
  .read_returning (read_returning),
  .refuse         (refuse),
  .refused        (refused)
);
