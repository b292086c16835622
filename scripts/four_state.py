#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CONTROL_OUTPUTS = ["req_ready", "res_valid", "axi_arvalid", "axi_rready", "cfg_ack", "tap_tdo", "scan_out"]
MACROS = ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"]
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
# minimum reset lengths of the interface document, in cycles of each reset's clock
RESETS = {"rst_n": ("clk", 4), "cfg_rst_n": ("cfg_clk", 4), "tap_trst_n": ("tap_tck", 1)}
CHECK_CYCLES = 1000


def fail(message):
    print(f"four_state: FAIL: {message}")
    sys.exit(1)


def run(command, what, timeout=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {timeout} s")
    if result.returncode != 0:
        fail(f"{what} failed:\n{(result.stdout + result.stderr)[-4000:]}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="patch applied with -p1 to a copy of the sources first")
    parser.add_argument("--design", default="design.json", help="design description whose files are simulated")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)

    # sources
    with open(arguments.design) as channel:
        design = json.load(channel)
    source = os.path.join(work, "source")
    shutil.rmtree(source, ignore_errors=True)
    for path in design["files"] + [f"models/{macro}.sv" for macro in MACROS]:
        os.makedirs(os.path.dirname(os.path.join(source, path)), exist_ok=True)
        shutil.copy(path, os.path.join(source, path))
    if arguments.patch:
        with open(arguments.patch) as channel:
            result = subprocess.run(["patch", "-p1", "-d", source], stdin=channel, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"patch {arguments.patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"four_state: applied {arguments.patch}")

    # elaboration
    # Icarus cannot parse parts of the SystemVerilog (named assignment
    # patterns, unpacked arrays in some contexts), so Yosys's slang frontend
    # elaborates the RTL and writes it back at the register and mux level,
    # without optimisation, for Icarus to simulate with X.
    interface = os.path.join(work, "clock_gate_cell.v")
    with open(interface, "w") as channel:
        channel.write(f"module {CLOCK_GATE} (output GCLK, input ENA, input SE, input CLK);\nendmodule\n")
    elaborated = os.path.join(work, "glenboro_tex_rtl.v")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS + [CLOCK_GATE])
    files = " ".join(os.path.join(source, path) for path in design["files"])
    macro_files = " ".join(os.path.join(source, f"models/{macro}.sv") for macro in MACROS)
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as channel:
        channel.write(f"read_slang --top {design['top']} {blackboxes} {files} {macro_files} {interface}\n")
        channel.write(f"hierarchy -top {design['top']}\nproc\nopt_clean\nbwmuxmap\n")
        channel.write(f"write_verilog -noattr {elaborated}\n")
    run(["yosys", "-q", "-s", script], "yosys elaboration")

    with open(elaborated) as channel:
        text = channel.read()
    top = re.search(rf"^module {design['top']}\(.*?^endmodule", text, flags=re.S | re.M)
    if not top:
        fail("no top module in the elaborated RTL")
    ports = re.findall(r"^  (input|output)\s+(\[\d+:\d+\])?\s*(\w+);", top.group(0), flags=re.M)
    names = [name for _, _, name in ports]
    for output in CONTROL_OUTPUTS:
        if output not in names:
            fail(f"no output {output}")

    # harness
    # Every input is idle (low). The resets are released after their minimum
    # lengths, midway between a rising edge of their clock and the next. The
    # clocks run at their own periods from unrelated phases. Control outputs
    # are read at every falling clk edge from the release of the last reset on.
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    phases = {"clk": 0.0, "cfg_clk": 1.3, "tap_tck": 2.9}
    release = max(phases[clock] + periods[clock] * cycles for clock, cycles in RESETS.values())
    declarations = []
    idle = []
    for direction, width, name in ports:
        declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {width + ' ' if width else ''}{name};")
        if direction == "input" and name not in periods:
            idle.append(f"    {name} = '0;")
    clocks = []
    for clock, period in periods.items():
        clocks.append(f"  initial begin\n    {clock} = 1'b0;\n    #{phases[clock]};\n"
                      f"    forever #{period / 2:.4f} {clock} = !{clock};\n  end")
    resets = []
    for reset, (clock, cycles) in RESETS.items():
        resets.append(f"    #{phases[clock] + periods[clock] * cycles:.4f} {reset} = 1'b1;")
    checks = "\n".join(
        f"      if ($isunknown({output})) begin\n"
        f"        $display(\"FOUR_STATE unknown %0.3f ns {output} %b\", $realtime, {output});\n"
        f"        unknown = unknown + 1;\n      end" for output in CONTROL_OUTPUTS)
    harness = f"""`timescale 1ns/1ps
module four_state_harness;
{chr(10).join(declarations)}
  integer unknown;
  integer samples;

  {design['top']} dut (.*);

{chr(10).join(clocks)}

  initial begin
{chr(10).join(idle)}
  end

{chr(10).join(f"  initial begin{chr(10)}{line}{chr(10)}  end" for line in resets)}

  initial begin
    unknown = 0;
    samples = 0;
    #{release:.4f};
    repeat ({CHECK_CYCLES}) begin
      @(negedge clk);
      samples = samples + 1;
{checks}
    end
    $display("FOUR_STATE DONE samples %0d unknown %0d", samples, unknown);
    $finish;
  end
endmodule
"""
    harness_path = os.path.join(work, "four_state_harness.sv")
    with open(harness_path, "w") as channel:
        channel.write(harness)

    # simulation
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    cell_models = [os.path.join(kit, "asap7sc7p5t_SEQ_RVT_TT_220101.v"), os.path.join(kit, "asap7sc7p5t_INVBUF_RVT_TT_201020.v")]
    for path in cell_models:
        if not os.path.exists(path):
            fail(f"cell model {path} not found")
    binary = os.path.join(work, "four_state.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_harness", harness_path, elaborated]
        + [os.path.join(source, f"models/{macro}.sv") for macro in MACROS] + cell_models, "iverilog")
    result = run(["vvp", "-n", binary], "the simulation", timeout=arguments.timeout)
    with open(os.path.join(work, "four_state.log"), "w") as channel:
        channel.write(result.stdout + result.stderr)
    unknown_lines = [line for line in result.stdout.splitlines() if line.startswith("FOUR_STATE unknown")]
    summary = re.search(r"^FOUR_STATE DONE samples (\d+) unknown (\d+)$", result.stdout, flags=re.M)
    if not summary or int(summary.group(1)) != CHECK_CYCLES:
        fail("the simulation did not finish its samples")
    if int(summary.group(2)) or unknown_lines:
        outputs = sorted({line.split()[4] for line in unknown_lines})
        for line in unknown_lines[:5]:
            print(line)
        fail(f"{len(unknown_lines)} unknown samples after reset on {', '.join(outputs)}")
    print(f"four_state: PASS {len(CONTROL_OUTPUTS)} control outputs known at {CHECK_CYCLES} clk edges "
          f"from {release:.1f} ns, resets held for their minimum lengths")


if __name__ == "__main__":
    main()
