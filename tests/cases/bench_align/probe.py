#!/usr/bin/env python3
"""Writes a probe copy of release 2.0's patched bench.

The probe is no part of the bench: it reaches inside the design, which the
bench may not. At every alignment of a CLEAR it checks that u_config_cdc
launches the CLEAR at the computed time, not on the launch before it, and
that the CLEAR acts on the fourth core edge after the reference edge. It
prints one PROBE line at the end of the run.

    probe.py BENCH OUTPUT
"""
import sys

# The alignment's acceptance test and its return, and the same with the
# probe's call before the return
ACCEPT = """            && (phase_ps < 0 || fs_launch_phase == phase_ps))
          return;
"""
PROBED = """            && (phase_ps < 0 || fs_launch_phase == phase_ps)) begin
          probe_launch(fs_ps($realtime) + FS_LAUNCH_PS, fs_launch_phase);
          return;
        end
"""

PROBE = """
  // Probe of the alignment, written by tests/cases/bench_align/probe.py
  int probe_launches = 0;
  int probe_misses = 0;

  function automatic void probe_miss(string message);
    probe_misses++;
    $display("PROBE MISS %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic probe_launch(longint launch_ps, longint phase_ps);
    fork
      begin
        longint period_ps;
        longint clear_ps;
        period_ps = fs_ps(period_ns);
        #((launch_ps - fs_ps($realtime) - 1) * 1ps);
        if (dut.u_ring_node.u_config_cdc.held[7:5] !== 3'b000)
          probe_miss($sformatf("a CLEAR launched before %0d ps", launch_ps));
        #2ps;
        if (dut.u_ring_node.u_config_cdc.held[7:5] === 3'b000)
          probe_miss($sformatf("no CLEAR launched at %0d ps", launch_ps));
        wait (dut.u_ring_node.config_event === 1'b1 && dut.u_ring_node.config_core[7:5] !== 3'b000);
        @(posedge core_clk);
        clear_ps = fs_ps($realtime);
        if (clear_ps != launch_ps - phase_ps + 4 * period_ps)
          probe_miss($sformatf("launch at %0d ps, phase %0d ps: CLEAR acts at %0d ps, expected %0d", launch_ps,
                               phase_ps, clear_ps, launch_ps - phase_ps + 4 * period_ps));
        probe_launches++;
      end
    join_none
  endtask

  final
    $display("PROBE %0d launches checked, %0d misses", probe_launches, probe_misses);
"""


def main():
    bench, output = sys.argv[1:3]
    text = open(bench).read()
    if text.count(ACCEPT) != 1:
        sys.exit(f"probe.py: the alignment's acceptance test is not found once in {bench}")
    text = text.replace(ACCEPT, PROBED)
    end = text.rstrip().rfind("endmodule")
    if end < 0:
        sys.exit(f"probe.py: no endmodule in {bench}")
    text = text[:end] + PROBE.lstrip("\n") + "\n" + text[end:]
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
