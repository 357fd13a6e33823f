#!/usr/bin/env python3
"""Write the RTL copies and the mutated modules that the proofs in tests/proofs read.

Each copy is the RTL file without its concurrent assertions, which the formal
reader does not take. A mutated module is a copy under a new name with exactly
the one change of its mutant; an edit that does not match the RTL exactly once
stops the script, so a proof never runs on a mutant that drifted from the RTL.
The sequencer pair and its output comparisons follow the sequencer's ports, and
the equalizer region's register list is read from the design by Yosys, so that
the proofs cover every output and register that the RTL has.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

ASSERTION = re.compile(r"\n[ \t]*\w+:\s*assert property \(.*?;[ \t]*(?=\n)", re.S)

COPIES = ["garonne_pkg", "resampler", "sequencer", "synchronizer", "reset_sync", "fe_fifo", "eq_region",
          "equalizer", "sram_256x32"]

# name: [(module, new module, [(text, replacement)])], written to mutant_NAME.sv
MUTANTS = {
    "clear_in_open": [("sequencer", "sequencer_mutant", [(
        "assign clearing = state == CLEAR;",
        "assign clearing = {state[3:1], 1'b1} == CLEAR;")])],
    "write_pending": [("sequencer", "sequencer_mutant", [(
        """      if (write_pending) begin
        write_cycles <= run_cycles;""",
        """      if (1'b1) begin
        write_cycles <= run_cycles;""")])],
    "tag_reset": [("sequencer", "sequencer_mutant", [(
        """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < 7; i++) begin
        tag[i] <= '{op: NONE, k: '0, select: '0, last: 1'b0};
      end
    end else begin
      tag[1] <= issue;
      for (int i = 2; i < 7; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end
""",
        """  always_ff @(posedge clk) begin
    tag[1] <= issue;
    for (int i = 2; i < 7; i++) begin
      tag[i] <= tag[i-1];
    end
  end
""")])],
    "pointer_sync_reset": [
        ("fe_fifo", "fe_fifo_mutant", [(
            """    synchronizer #(.STAGES(POINTER_STAGES)) u_write (
      .clk   (clk_dsp),
      .rst_n (dsp_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_dsp[i])
    );
""",
            """    if (i == 1) begin : g_unreset
      synchronizer_without_reset #(.STAGES(POINTER_STAGES)) u_write (
        .clk   (clk_dsp),
        .d     (write_gray[i]),
        .q     (write_gray_dsp[i])
      );
    end else begin : g_reset
      synchronizer #(.STAGES(POINTER_STAGES)) u_write (
        .clk   (clk_dsp),
        .rst_n (dsp_rst_n),
        .d     (write_gray[i]),
        .q     (write_gray_dsp[i])
      );
    end
""")]),
        ("synchronizer", "synchronizer_without_reset", [
            ("  input  logic rst_n,\n", ""),
            ("""  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end
""",
             """  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end
""")])],
}


def without_assertions(text):
    return ASSERTION.sub("\n", text)


def mutate(module, new_module, edits):
    text = without_assertions((ROOT / "rtl" / f"{module}.sv").read_text())
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"make_sources: the edit of {module} matches {count} times, not once:\n{old}")
        text = text.replace(old, new)
    header = re.compile(rf"^module {module}\b", re.M)
    if len(header.findall(text)) != 1:
        sys.exit(f"make_sources: no single header of module {module}")
    return header.sub(f"module {new_module}", text)


# registers that the gate proof treats on their own
GATE_PROOF_EXCEPTIONS = ["u_equalizer.feedforward_pipe"]

MEMORY_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"]


def region_registers(out):
    """Names of the equalizer region's registers, below eq_region."""
    models = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    listing = out / "eq_region_registers.txt"
    sources = " ".join(str(out / f"{module}.sv") for module in
                       ["garonne_pkg", "eq_region", "resampler", "equalizer", "sram_256x32"])
    script = (f"read_verilog -DFUNCTIONAL {' '.join(str(models / name) for name in MEMORY_MODELS)}; "
              f"read_slang {sources} --top eq_region; proc; flatten; opt_clean; "
              f"select -write {listing} t:$dff t:$adff t:$aldff t:$dffe t:$adffe t:$sdff %co:+[Q] w:* %i")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    lines = listing.read_text().split()
    # the kit memory model keeps its state to itself; the proof holds its enable low instead
    unnamed = [line for line in lines if "$driver$" not in line and "u_eqs.u_macro" not in line]
    if unnamed:
        sys.exit(f"make_sources: registers of eq_region without a name: {unnamed}")
    names = sorted(line.split("$driver$", 1)[1] for line in lines if "$driver$" in line)
    if len(names) < 50:
        sys.exit(f"make_sources: only {len(names)} registers found in eq_region")
    return names


PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", re.M)


def sequencer_pair(out):
    """The sequencer and its mutant side by side, and an assertion for each output."""
    text = (ROOT / "rtl" / "sequencer.sv").read_text()
    ports = PORT.findall(text[:text.index(");")])
    width = max(len(name) for _, _, name in ports)
    lines = ["module sequencer_pair ("]
    lines.append(",\n".join(f"  input  logic {range_ + ' ' if range_ else ''}{name}"
                            for direction, range_, name in ports if direction == "input"))
    lines.append(");\n\n  localparam int MAC_LANES = 2;\n")
    for side in ("original", "mutant"):
        lines += [f"  logic {range_ + ' ' if range_ else ''}{side}_{name};"
                  for direction, range_, name in ports if direction == "output"]
    for module, side in (("sequencer", "original"), ("sequencer_mutant", "mutant")):
        connections = [f"    .{name.ljust(width)} ({name if direction == 'input' else side + '_' + name})"
                       for direction, _, name in ports]
        lines.append(f"\n  {module} {side} (\n" + ",\n".join(connections) + "\n  );")
    lines.append('\n  `include "properties.svh"\n\nendmodule')
    (out / "sequencer_pair.sv").write_text("\n".join(lines) + "\n")
    (out / "sequencer_outputs.svh").write_text("".join(
        f"    assert (original_{name} == mutant_{name});\n" for direction, _, name in ports if direction == "output"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for module in COPIES:
        text = without_assertions((ROOT / "rtl" / f"{module}.sv").read_text())
        if "assert property" in text:
            sys.exit(f"make_sources: an assertion of {module} is left")
        (arguments.out / f"{module}.sv").write_text(text)
    for name, modules in MUTANTS.items():
        text = "\n".join(mutate(module, new_module, edits) for module, new_module, edits in modules)
        (arguments.out / f"mutant_{name}.sv").write_text(text)
    sequencer_pair(arguments.out)
    registers = region_registers(arguments.out)
    for name in GATE_PROOF_EXCEPTIONS:
        if name not in registers:
            sys.exit(f"make_sources: {name} is no register of eq_region")
    lines = [f"      assert (region.{name} == $past(region.{name}));\n"
             for name in registers if name not in GATE_PROOF_EXCEPTIONS]
    (arguments.out / "equalizer_gate_registers.svh").write_text("".join(lines))


if __name__ == "__main__":
    main()
