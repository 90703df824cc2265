// Alignment of the latency_wrap test's edge count with the partition's count now. The bench checks the
// ports only; this probe, which run.sh adds to the build, shows that clk_div2 edge k of the bench's
// count leaves now at k mod 65536, so that the planned issue times are the ones the partition takes.
module tb_chan_now;
  int compared = 0;

  always @(negedge tb_chan.clk_core) begin
    if (tb_chan.wrap_test && tb_chan.checks && tb_chan.ctl_div2 && tb_chan.release_edge >= 0) begin
      if (tb_chan.dut.now != 16'((tb_chan.core_edge - tb_chan.release_edge) / 2)) begin
        tb_chan.fail($sformatf("now is %04h on clk_div2 edge %0d of the bench's count", tb_chan.dut.now,
                               (tb_chan.core_edge - tb_chan.release_edge) / 2));
      end
      compared++;
    end
  end

  final if (tb_chan.wrap_test) $display("tb_chan_now: now matched the bench's count on %0d clk_div2 edges", compared);
endmodule

bind tb_chan tb_chan_now u_now ();
