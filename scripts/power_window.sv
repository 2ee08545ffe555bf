// Activity window for power

module power_window;

  string saif_file;
  string stop_at;
  real   settle_ns;

  // Count activity from time zero
  initial begin
    if ($value$plusargs("power_saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, lyrebird_dprx_tb.dut);
    end
  end

  // Stop the run at one edge of a Panel Replay interval. The SAIF writer counts from time
  // zero and ignores $dumpoff, so an interval is the difference of two runs that stop at
  // its start and at its end.
  initial begin
    if (!$value$plusargs("power_settle_ns=%f", settle_ns))
      settle_ns = 100.0;
    if ($value$plusargs("power_stop=%s", stop_at)) begin
      wait (lyrebird_dprx_tb.pix_rst_n === 1'b1);
      wait (lyrebird_dprx_tb.pix_replay === 1'b0);
      wait (lyrebird_dprx_tb.pix_replay === 1'b1);
      #(settle_ns);
      if (stop_at == "replay_end")
        wait (lyrebird_dprx_tb.phy_standby === 1'b0);
      $display("POWER WINDOW %s %0.3f ns", stop_at, $realtime);
      $finish;
    end
  end

endmodule

bind lyrebird_dprx_tb power_window u_power_window ();
