#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutants.py    Bench runs against hand-made RTL mutants
# ----------------------------------------------------------------------------
#
# Usage: tests/cases/bench/mutants.py [--equivalent] [name ...]
# Each mutant is a patched copy of rtl/ under build/mutant_tests/NAME/rtl.
# A killed mutant must fail its bench case; with --equivalent the mutants
# argued equivalent run the whole bench instead, which must pass.

import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
OUT = ROOT / "build" / "mutant_tests"

# ============================================================================
# Mutants
# ============================================================================

# A lost reset is a flop that keeps clocking while its reset is asserted,
# as the sign-off draw makes it, so each one moves into a block of its own

PUBLISH_RESET = (
    "      commit_pointer <= 9'd0;\n"
    "      publish_pointer <= 9'd0;\n",
    "      commit_pointer <= 9'd0;\n",
)
PUBLISH_STEP = (
    "      if (publish_pointer != commit_pointer) begin\n"
    "        publish_pointer <= publish_pointer + 9'd1;\n"
    "      end\n\n",
    "",
)
PUBLISH_BLOCKS = (
    "  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_release_sync\n",
    "  if (PORT_INDEX == 3'd3) begin : g_publish_lost_reset\n"
    "    always_ff @(posedge clk_fe) begin\n"
    "      if (publish_pointer != commit_pointer) begin\n"
    "        publish_pointer <= publish_pointer + 9'd1;\n"
    "      end\n"
    "    end\n"
    "  end else begin : g_publish\n"
    "    always_ff @(posedge clk_fe or negedge rst_bridge_fe_n) begin\n"
    "      if (!rst_bridge_fe_n) begin\n"
    "        publish_pointer <= 9'd0;\n"
    "      end else if (publish_pointer != commit_pointer) begin\n"
    "        publish_pointer <= publish_pointer + 9'd1;\n"
    "      end\n"
    "    end\n"
    "  end\n\n"
    "  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_release_sync\n",
)

MUX_SPI = (
    "    .clk_func    (spi_sck_pad),\n"
    "    .clk_test    (clk_core_pad),\n"
    "    .select_test (test_mode),\n",
    "    .clk_func    (spi_sck_pad),\n"
    "    .clk_test    (clk_core_pad),\n"
    "    .select_test (1'b0),\n",
)
MUX_FE = (
    "    .clk_func    (clk_fe_pad),\n"
    "    .clk_test    (clk_core_pad),\n"
    "    .select_test (test_mode),\n",
    "    .clk_func    (clk_fe_pad),\n"
    "    .clk_test    (clk_core_pad),\n"
    "    .select_test (1'b0),\n",
)

# The release scan gets its own copy of the detector
RELEASE_LZD = (
    "  lorca_lzd #(\n"
    "    .WIDTH (WINDOW_BLOCKS)\n"
    "  ) u_lzd_release (\n",
    "  lorca_lzd_mutant #(\n"
    "    .WIDTH (WINDOW_BLOCKS)\n"
    "  ) u_lzd_release (\n",
)
LZD_NAME = ("module lorca_lzd #(", "module lorca_lzd_mutant #(")
LZD_PAIR_9 = (
    "        assign zero[node] = !value[2*node] && !value[2*node+1];\n",
    "        assign zero[node] = !value[2*node] && ((node == 4) ? 1'b1 : !value[2*node+1]);\n",
)
LZD_JOIN_3 = (
    "        assign low_zero = g_level[level-1].zero[2*node];\n",
    "        assign low_zero = ((level == 3) && (node == 0)) ? 1'b0 : g_level[level-1].zero[2*node];\n",
)

BRIDGE_CORE_SYNC = (
    "  lorca_reset_sync u_reset_sync_bridge_core (\n",
    "  lorca_reset_sync_mutant u_reset_sync_bridge_core (\n",
)
SYNC_NAME = ("module lorca_reset_sync (", "module lorca_reset_sync_mutant (")
SYNC_META = (
    "  always_ff @(posedge clk or negedge rst_in_n) begin\n"
    "    if (!rst_in_n) begin\n"
    "      meta <= 1'b0;\n"
    "      rst_out_n <= 1'b0;\n"
    "    end else begin\n"
    "      meta <= 1'b1;\n"
    "      rst_out_n <= meta;\n"
    "    end\n"
    "  end\n",
    "  always_ff @(posedge clk) begin\n"
    "    meta <= 1'b1;\n"
    "  end\n\n"
    "  always_ff @(posedge clk or negedge rst_in_n) begin\n"
    "    if (!rst_in_n) begin\n"
    "      rst_out_n <= 1'b0;\n"
    "    end else begin\n"
    "      rst_out_n <= meta;\n"
    "    end\n"
    "  end\n",
)

# Only the front-end copy (22 bits) loses the reset
SNAPSHOT_SEEN = (
    "    if (!rst_n) begin\n"
    "      snapshot_toggle_seen <= 1'b0;\n"
    "      snapshot_load <= 1'b0;\n"
    "      snapshot_ack <= 1'b0;\n"
    "    end else begin\n"
    "      snapshot_toggle_seen <= snapshot_toggle_synced;\n"
    "      snapshot_load <= snapshot_toggle_synced != snapshot_toggle_seen;\n"
    "      snapshot_ack <= snapshot_toggle_seen;\n"
    "    end\n"
    "  end\n",
    "    if (!rst_n) begin\n"
    "      snapshot_load <= 1'b0;\n"
    "      snapshot_ack <= 1'b0;\n"
    "    end else begin\n"
    "      snapshot_load <= snapshot_toggle_synced != snapshot_toggle_seen;\n"
    "      snapshot_ack <= snapshot_toggle_seen;\n"
    "    end\n"
    "  end\n\n"
    "  if (WIDTH == 22) begin : g_seen_lost_reset\n"
    "    always_ff @(posedge clk) begin\n"
    "      snapshot_toggle_seen <= snapshot_toggle_synced;\n"
    "    end\n"
    "  end else begin : g_seen\n"
    "    always_ff @(posedge clk or negedge rst_n) begin\n"
    "      if (!rst_n) begin\n"
    "        snapshot_toggle_seen <= 1'b0;\n"
    "      end else begin\n"
    "        snapshot_toggle_seen <= snapshot_toggle_synced;\n"
    "      end\n"
    "    end\n"
    "  end\n",
)

FRAGMENT_DONE = (
    "  assign fragment_accept  = fragment_done && crc_word && !frame_capture && (crc == word);\n",
    "  assign fragment_accept  = ((PORT_INDEX == 3'd0) || fragment_done) && crc_word && !frame_capture && (crc == word);\n",
)

# Port 1 only, as drawn
CHAIN_ON_FIRST = (
    "                          && (rd_en ? (read_idle && (header_count != 2'd3)) : !header_count[1]);\n",
    "                          && (rd_en ? (read_idle && ((PORT_INDEX == 3'd1) ? (header_count == 2'd3) : (header_count != 2'd3))) : !header_count[1]);\n",
)
RESEND_FREEZE = (
    "  assign start_resend = block_start && next_valid && !next_new && resend[chosen_slot] && !core_freeze;\n",
    "  assign start_resend = block_start && next_valid && !next_new && resend[chosen_slot];\n",
)

# Name, sign-off number, edits of existing files, new files (name, source,
# edits) and the case that must fail, or None for an equivalent mutant
MUTANTS = [
    ("publish_pointer", 0,
     [("lorca_port_rx.sv", [PUBLISH_RESET, PUBLISH_STEP, PUBLISH_BLOCKS])], [],
     "resets_minimum"),
    ("bridge_core_meta", 12,
     [("lorca_clock_reset.sv", [BRIDGE_CORE_SYNC])],
     [("lorca_reset_sync_mutant.sv", "lorca_reset_sync.sv", [SYNC_NAME, SYNC_META])],
     None),
    ("snapshot_seen", 16,
     [("lorca_config_sync.sv", [SNAPSHOT_SEEN])], [],
     None),
    ("spi_mux_select", 19,
     [("lorca_clock_reset.sv", [MUX_SPI])], [],
     "spi_registers"),
    ("fe_mux_select", None,
     [("lorca_clock_reset.sv", [MUX_FE])], [],
     "spi_registers"),
    ("lzd_pair_4", 94,
     [("lorca_retx_ctrl.sv", [RELEASE_LZD])],
     [("lorca_lzd_mutant.sv", "lorca_lzd.sv", [LZD_NAME, LZD_PAIR_9])],
     "window_full"),
    ("lzd_join_3_0", 97,
     [("lorca_retx_ctrl.sv", [RELEASE_LZD])],
     [("lorca_lzd_mutant.sv", "lorca_lzd.sv", [LZD_NAME, LZD_JOIN_3])],
     "window_full"),
    ("chain_on_first", 96,
     [("lorca_port_rx.sv", [CHAIN_ON_FIRST])], [],
     "xoff_limits"),
    ("fragment_done", 102,
     [("lorca_port_rx.sv", [FRAGMENT_DONE])], [],
     None),
    ("resend_freeze", 107,
     [("lorca_retx_ctrl.sv", [RESEND_FREEZE])], [],
     None),
]

# ============================================================================
# Runs
# ============================================================================


def patch(text, edits, where):
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{where}: edit matches {text.count(old)} times: {old.splitlines()[0]!r}")
        text = text.replace(old, new)
    return text


def make_copy(name, edits, new_files):
    rtl = OUT / name / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    for source in (ROOT / "rtl").glob("*.sv"):
        shutil.copy(source, rtl / source.name)
    for file_name, file_edits in edits:
        path = rtl / file_name
        path.write_text(patch(path.read_text(), file_edits, f"{name}: {file_name}"))
    for file_name, source, file_edits in new_files:
        text = (ROOT / "rtl" / source).read_text()
        (rtl / file_name).write_text(patch(text, file_edits, f"{name}: {file_name}"))
    return rtl


def bench(name, rtl, cases):
    build = OUT / name / "tb"
    command = ["bash", str(ROOT / "tests/cases/bench/run.sh"), *cases]
    # The sign-off draw reads the RTL without its assertions
    env = {**os.environ, "RTL": str(rtl), "BUILD": str(build), "RUN_ARGS": "+verilator+noassert"}
    result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True)
    (OUT / name / "bench.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def main():
    arguments = sys.argv[1:]
    equivalent = "--equivalent" in arguments
    names = [a for a in arguments if a != "--equivalent"]
    passed = 0
    failed = 0
    for name, number, edits, new_files, case in MUTANTS:
        if names and name not in names:
            continue
        if (case is None) != equivalent:
            continue
        label = f"{name} (sign-off mutant {number})" if number is not None else name
        rtl = make_copy(name, edits, new_files)
        status, output = bench(name, rtl, [case] if case else [])
        lines = [line for line in output.splitlines() if line.strip()]
        if case:
            failing = [line for line in lines if "FAIL" in line or "build failed" in line]
            good = status != 0 and any(line.startswith(case) and "FAIL" in line for line in lines)
            verdict = "killed" if good else "NOT KILLED"
            print(f"{label}: {verdict} by {case}")
            for line in failing:
                print(f"  {line}")
        else:
            good = status == 0
            verdict = "whole bench passes" if good else "a bench case fails"
            print(f"{label}: {verdict}")
            for line in lines[-2:]:
                print(f"  {line}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
