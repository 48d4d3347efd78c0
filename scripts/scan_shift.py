#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Shift simulation through every scan chain
# ============================================================================
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAIN_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$")
RESULT_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+)$")
GATE_LINE = re.compile(r"^SCAN gate (\d+) shift (\S) func (\S) back (\S)$")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")


def fail(text):
    print(f"scan shift: FAIL, {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
def read_chains(path, count):
    if not Path(path).exists():
        fail(f"missing chain list {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            fail(f"unparsed line {number} of {path}: {line}")
        chain, position, instance, master, clock = match.groups()
        entries = chains.setdefault(int(chain), [])
        if int(position) != len(entries):
            fail(f"chain {chain} position {position} out of order at line {number}")
        entries.append((instance, master, clock))
    if sorted(chains) != list(range(count)):
        fail(f"chain list has chains {sorted(chains)}, expected 0 to {count - 1}")
    summary = []
    for chain in range(count):
        entries = chains[chain]
        flops = sum(1 for _, master, _ in entries if SCAN_FLOP.match(master))
        lockups = sum(1 for _, master, _ in entries if LOCKUP.match(master))
        tails = len(entries) - flops - lockups
        if tails != 1 or entries[-1][2] != "-":
            fail(f"chain {chain} does not end on exactly one scan output gate")
        if flops == 0:
            fail(f"chain {chain} has no scan flop")
        summary.append((flops, lockups))
    return summary


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def testbench(top, summary, margin, period_ns):
    count = len(summary)
    longest = max(flops for flops, _ in summary)
    cycles = longest + margin
    cases = "\n".join(f"      {chain}: chain_length = {flops};" for chain, (flops, _) in enumerate(summary))
    half = period_ns / 2
    return f"""// ============================================================================
// scan_tb.sv  Scan shift through every chain, generated
// ============================================================================
`timescale 1ns/1ps
module scan_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  logic         clock = 1'b0;
  logic         running = 1'b1;
  logic         scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0]  lfsr [CHAINS];
  int           checked [CHAINS];
  int           mismatches [CHAINS];
  int           unknown [CHAINS];
  logic         expected;
  logic [CHAINS-1:0] shift_out;
  logic [CHAINS-1:0] func_out;
  logic [CHAINS-1:0] back_out;

  function automatic int chain_length(input int chain);
    case (chain)
{cases}
      default: chain_length = 0;
    endcase
  endfunction

  {top} dut (
    .core_clk     (clock),
    .bus_clk      (clock),
    .ring_clk     (clock),
    .core_rst_n   (1'b1),
    .ring_rst_n   (1'b1),
    .scan_mode    (scan_mode),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_valid     ('0),
    .rx_i         ('0),
    .rx_q         ('0),
    .frm_bin      ('0),
    .frm_strobe   (1'b0),
    .txb_in_data  ('0),
    .txb_in_valid (1'b0),
    .txb_out_data (),
    .txb_out_valid(),
    .ring_psel    (1'b0),
    .ring_penable (1'b0),
    .ring_pwrite  (1'b0),
    .ring_paddr   ('0),
    .ring_pwdata  ('0),
    .ring_prdata  (),
    .ring_pready  (),
    .ring_pslverr ()
  );

  // One source for all three clocks, stopped low for the output gate step
  always #({half}) if (running) clock = ~clock;

  // Inputs change at the falling edge, outputs are read just before it
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1357_9bdf ^ (32'h0101_0101 * (k + 1));
      checked[k] = 0;
      mismatches[k] = 0;
      unknown[k] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= chain_length(k)) begin
          expected = sent[cycle - chain_length(k)][k] ^ chain_length(k) % 2;
          checked[k]++;
          if ($isunknown(scan_out[k])) begin
            unknown[k]++;
          end else if (scan_out[k] !== expected) begin
            mismatches[k]++;
          end
        end
        lfsr[k] = {{lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]}};
        sent[cycle][k] = lfsr[k][0];
      end
      scan_in = sent[cycle];
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d length %0d checked %0d mismatches %0d unknown %0d",
               k, chain_length(k), checked[k], mismatches[k], unknown[k]);
    end

    // Output gates
    // Each chain is filled so that its last flop drives a one into the
    // output gate. With the clock stopped, scan_mode low must then hold
    // every scan_out low, and raising it again must show the one.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = chain_length(k) % 2 == 0;
      end
    end
    @(negedge clock);
    running = 1'b0;
    #({half});
    shift_out = scan_out;
    scan_mode = 1'b0;
    #({half});
    func_out = scan_out;
    scan_mode = 1'b1;
    #({half});
    back_out = scan_out;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN gate %0d shift %b func %b back %b", k, shift_out[k], func_out[k], back_out[k]);
    end
    $display("SCAN done");
    $finish;
  end
endmodule
"""


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--top", default="imd_top")
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, ending where the top module's name goes")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in [args.netlist] + args.models:
        if not Path(path).exists():
            fail(f"missing file {path}")
    summary = read_chains(args.chains, args.chain_count)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_tb.sv"
    bench.write_text(testbench(args.top, summary, args.margin, args.period_ns))

    command = shlex.split(args.simulate) + ["scan_tb", str(bench), args.netlist] + args.models
    start = time.time()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    except FileNotFoundError:
        fail(f"simulator not found: {command[0]}")
    seconds = time.time() - start
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        print((run.stdout + run.stderr)[-3000:])
        fail(f"simulator exit {run.returncode}, log in {work / 'simulation.log'}")

    # Results, two lines a chain
    results = {}
    gates = {}
    done = False
    for line in run.stdout.splitlines():
        if not line.startswith("SCAN"):
            continue
        if line.strip() == "SCAN done":
            done = True
            continue
        match = RESULT_LINE.match(line.strip())
        if match:
            chain, length, checked, mismatches, unknown = map(int, match.groups())
            results[chain] = (length, checked, mismatches, unknown)
            continue
        match = GATE_LINE.match(line.strip())
        if not match:
            fail(f"unparsed simulator line: {line}")
        gates[int(match.group(1))] = match.group(2) + match.group(3) + match.group(4)
    expected = list(range(args.chain_count))
    if not done or sorted(results) != expected or sorted(gates) != expected:
        fail(f"simulation ended without a result for every chain, log in {work / 'simulation.log'}")

    # A gate passes when scan_out shows the one in shift, 0 in functional mode, and the one again
    lines = [f"{'chain':>5}  {'flops':>6}  {'lockups':>7}  {'inverted':>8}  {'checked':>7}  "
             f"{'mismatch':>8}  {'unknown':>7}  {'gate':>4}  result"]
    failures = 0
    gate_failures = 0
    for chain in range(args.chain_count):
        flops, lockups = summary[chain]
        length, checked, mismatches, unknown = results[chain]
        shifted = length == flops and checked >= args.margin and mismatches == 0 and unknown == 0
        gated = gates[chain] == "101"
        failures += not shifted
        gate_failures += not gated
        lines.append(f"{chain:>5}  {flops:>6}  {lockups:>7}  {'yes' if flops % 2 else 'no':>8}  {checked:>7}  "
                     f"{mismatches:>8}  {unknown:>7}  {gates[chain]:>4}  {'pass' if shifted and gated else 'FAIL'}")
    passed = not failures and not gate_failures
    verdict = (f"scan shift: {'PASS' if passed else 'FAIL'}, {args.chain_count - failures} of "
               f"{args.chain_count} chains shift {args.margin} or more known bits, "
               f"{args.chain_count - gate_failures} of {args.chain_count} outputs held low by scan_mode, "
               f"{seconds:.0f} s")
    report = [f"Scan shift of {args.netlist}", f"Chains from {args.chains}, margin {args.margin} cycles",
              "Gate: scan_out with every chain driving a one, in shift, with scan_mode low and the clock",
              "stopped, and in shift again; 101 passes.", ""]
    report += lines + ["", verdict]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(lines))
    print(verdict)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
