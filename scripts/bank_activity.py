# ----------------------------------------------------------------------------
# bank_activity.py    Write share of each register bank
# ----------------------------------------------------------------------------

# Usage: python3 scripts/bank_activity.py BANKS_TSV SIGNOFF_DIR SOURCE_DIR BUILD_DIR OUT.rst
#        (BANKS_TSV from scripts/power_breakdown.py, SOURCE_DIR holding rtl/, tb/ and model/)

import collections
import os
import re
import subprocess
import sys

from power_breakdown import simple_table

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
THREADS = 4
TEST = ["+test=workload", "+seed=1", "+period_ns=7.142"]
SCOPES = [
    (r"u_core\.u_port\d", "lorca_port_rx", {"clk_core": "clk_core", "clk_fe": "clk_fe"}),
    (r"u_core\.u_framer", "lorca_framer", {"clk_core": "clk"}),
    (r"u_core\.u_replay", "lorca_replay_buffer", {"clk_core": "clk"}),
    (r"u_core\.u_retx", "lorca_retx_ctrl", {"clk_core": "clk"}),
    (r"u_core\.u_ack_rx", "lorca_ack_rx", {"clk_core": "clk_core", "clk_fe": "clk_fe"}),
    (r"u_core\.u_link_tx", "lorca_link_tx", {"clk_core": "clk_core", "clk_link": "clk_link"}),
    (r"u_core\.u_spi_regs", "lorca_spi_regs", {"clk_spi": "clk_spi"}),
    (r"u_core\.u_config_(core|fe)", "lorca_config_sync", {"clk_core": "clk", "clk_fe": "clk"}),
]
ENABLES = {("lorca_framer", "staging"): "staging_write", ("lorca_ack_rx", "entry"): "buffer_write"}
ROOT_CLOCKS = {"clk_core": "clk_core_pad", "clk_fe": "clk_fe_pad", "clk_link": "clk_link_root",
               "clk_spi": "spi_sck_pad"}


class ActivityError(Exception):
    pass


def read_banks(path):
    if not os.path.isfile(path):
        raise ActivityError(f"cannot read {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = lines[0].split("\t") if lines else []
    if header != ["bank", "unit", "flops", "clock", "power_w", "scope", "signals"]:
        raise ActivityError(f"{path} has no bank header")
    banks = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ActivityError(f"{path}:{number}: cannot read '{line}'")
        bank, unit, flops, clock, power, scope, signals = fields
        banks.append({"bank": bank, "unit": unit, "flops": int(flops), "clock": clock,
                      "power": float(power), "scope": scope, "signals": signals.split()})
    return banks


def read_window(signoff):
    path = os.path.join(signoff, "activity", "run.log.cmd")
    if not os.path.isfile(path):
        raise ActivityError(f"cannot read {path}")
    with open(path) as stream:
        match = re.search(r"\+so_from_ns=(\S+) \+so_to_ns=(\S+)", stream.read())
    if not match:
        raise ActivityError(f"{path} gives no power window")
    return float(match.group(1)), float(match.group(2))


# Synthesis numbers the bits of an unpacked array of vectors as one vector,
# so such a signal is connected element by element
def unpacked(sources, module, signal):
    if not re.fullmatch(r"\w+", signal):
        return [signal]
    with open(os.path.join(sources, "rtl", f"{module}.sv")) as stream:
        match = re.search(rf"^\s*logic\b[^;]*\b{signal}\s*\[(\w+)\]\s*;", stream.read(), re.M)
    if not match:
        return [signal]
    if not match.group(1).isdigit():
        raise ActivityError(f"{module}.{signal} has an unpacked size of {match.group(1)}")
    return [f"{signal}[{index}]" for index in range(int(match.group(1)))]


# One counter per module and signal. A bind reaches every instance of its
# module, so the six port receivers share their lines.
def write_binds(banks, sources, path):
    binds = {}
    lines = []
    for bank in banks:
        for pattern, module, clocks in SCOPES:
            if re.fullmatch(pattern, bank["scope"]):
                break
        else:
            raise ActivityError(f"no module for {bank['scope']}")
        if bank["clock"] not in clocks:
            raise ActivityError(f"{module} has no {bank['clock']} for {bank['bank']}")
        signals = [part for signal in bank["signals"] for part in unpacked(sources, module, signal)]
        value = signals[0] if len(signals) == 1 else "{" + ", ".join(reversed(signals)) + "}"
        key = (module, clocks[bank["clock"]], value)
        if key not in binds:
            binds[key] = len(binds)
            lines.append(f"bind {module} lorca_bank_writes #({binds[key]}) u_bank_writes_{binds[key]} "
                         f"(.clk({key[1]}), .value({value}));")
            enable = ENABLES.get((module, bank["bank"][len(bank["scope"]) + 1:]))
            if enable:
                lines.append(f"bind {module} lorca_bank_enable #({binds[key]}) u_bank_enable_{binds[key]} "
                             f"(.clk({key[1]}), .enable({enable}));")
        bank["index"] = binds[key]
    for clock, port in ROOT_CLOCKS.items():
        lines.append(f'bind lorca_clock_reset lorca_bank_cycles #("{clock}") u_bank_cycles_{clock} (.clk({port}));')
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def build(sources, build_dir, binds):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    rtl = sorted(os.path.join(sources, "rtl", name) for name in os.listdir(os.path.join(sources, "rtl"))
                 if name.endswith(".sv"))
    rtl.sort(key=lambda name: not name.endswith("_pkg.sv"))
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS), "-O3",
        "--top-module", "lorca_tb", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ASSIGNIN",
        "--x-initial", "unique", "--x-assign", "unique", "+define+FUNCTIONAL",
        "-Mdir", os.path.join(build_dir, "obj"), "-o", "lorca_tb",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{kit}/sg13g2_io/verilog/sg13g2_io.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        *rtl,
        os.path.join(sources, "model", "lorca_ref_pkg.sv"),
        os.path.join(sources, "tb", "lorca_tb.sv"),
        os.path.join(ROOT, "scripts", "bank_activity.sv"),
        binds,
    ]
    log = os.path.join(build_dir, "build.log")
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as stream:
            errors = [line.rstrip() for line in stream if "%Error" in line][:10]
        raise ActivityError("build failed, see " + log + "\n" + "\n".join(errors))


def run(sources, build_dir, window):
    log = os.path.join(build_dir, "workload.log")
    command = [os.path.join(build_dir, "obj", "lorca_tb"), *TEST,
               f"+bank_from_ns={window[0]:g}", f"+bank_to_ns={window[1]:g}"]
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=sources, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=600).returncode
    with open(log) as stream:
        text = stream.read()
    verdicts = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")
                and not line.startswith("BANK ")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        raise ActivityError(f"workload run did not pass, see {log}")
    counts = collections.defaultdict(dict)
    for kind, index, path, count in re.findall(r"^BANK (WRITES|ENABLED) (\d+) (\S+) (\d+)$", text, re.M):
        scope = re.sub(r"^lorca_tb\.dut\.", "", path).rsplit(".", 1)[0]
        counts[kind][(scope, int(index))] = int(count)
    cycles = {clock: int(count) for clock, count in re.findall(r"^BANK CYCLES (\S+) (\d+)$", text, re.M)}
    if set(cycles) != set(ROOT_CLOCKS):
        raise ActivityError(f"{log} lacks cycle counts, has {sorted(cycles)}")
    return counts, cycles


def percent(value):
    return f"{100 * value:.1f}"


def share_text(shares):
    shares = sorted(shares)
    if percent(shares[0]) == percent(shares[-1]):
        return percent(shares[0])
    return f"{percent(sum(shares) / len(shares))} ({percent(shares[0])} to {percent(shares[-1])})"


# The six port receivers share one row per bank, with the range of their
# shares when they differ
def table_rows(banks, cycles):
    rows = []
    groups = collections.OrderedDict()
    scopes = collections.defaultdict(set)
    for bank in banks:
        scopes[bank["unit"]].add(bank["scope"])
    for bank in banks:
        port = re.match(r"u_core\.u_port\d\.", bank["bank"])
        if port:
            key = ("Port receivers", bank["bank"][len(port.group(0)):])
        elif len(scopes[bank["unit"]]) > 1:
            key = (bank["unit"], bank["bank"][len("u_core.u_"):])
        else:
            key = (bank["unit"], bank["bank"][len(bank["scope"]) + 1:])
        groups.setdefault(key, []).append(bank)
    for (unit, name), members in groups.items():
        if cycles[members[0]["clock"]] == 0:
            changed = "no clock"
        else:
            changed = share_text([bank["writes"] / cycles[bank["clock"]] for bank in members])
        flops = members[0]["flops"]
        count = f"{len(members)} x {flops}" if len(members) > 1 else str(flops)
        power = sum(bank["power"] for bank in members)
        rows.append((unit, name, count, members[0]["clock"], power, changed))
    order = {unit: index for index, unit in enumerate(
        ["Port receivers", "Block framer", "Replay buffer", "Retransmission controller", "Ack receiver",
         "Link transmitter", "Configuration and copies", "Clock, reset and test"])}
    rows.sort(key=lambda row: (order.get(row[0], len(order)), -row[4]))
    return [[unit, name, count, clock, f"{power * 1e3:.3f}", changed]
            for unit, name, count, clock, power, changed in rows]


def main(arguments):
    if len(arguments) != 5:
        raise ActivityError("usage: bank_activity.py BANKS_TSV SIGNOFF_DIR SOURCE_DIR BUILD_DIR OUT.rst")
    banks_path, signoff, sources, build_dir, out = arguments
    build_dir = os.path.abspath(build_dir)
    os.makedirs(build_dir, exist_ok=True)
    banks = read_banks(banks_path)
    window = read_window(signoff)

    # Bench with the counters bound
    binds = os.path.join(build_dir, "binds.sv")
    write_binds(banks, sources, binds)
    build(sources, build_dir, binds)
    counts, cycles = run(sources, build_dir, window)

    # Counts per bank
    for bank in banks:
        key = (bank["scope"], bank["index"])
        if key not in counts["WRITES"]:
            raise ActivityError(f"no write count for {bank['bank']}")
        bank["writes"] = counts["WRITES"][key]
        bank["enabled"] = counts["ENABLED"].get(key)
    if len(counts["ENABLED"]) != sum(1 for bank in banks if bank["enabled"] is not None):
        raise ActivityError("an enable count has no bank")

    # Tables
    with open(os.path.join(build_dir, "banks_written.tsv"), "w") as stream:
        stream.write("bank\tunit\tflops\tclock\tpower_w\twrites\tenabled\tcycles\n")
        for bank in banks:
            enabled = "" if bank["enabled"] is None else bank["enabled"]
            stream.write(f"{bank['bank']}\t{bank['unit']}\t{bank['flops']}\t{bank['clock']}\t"
                         f"{bank['power']!r}\t{bank['writes']}\t{enabled}\t{cycles[bank['clock']]}\n")
    with open(out, "w") as stream:
        stream.write(simple_table(["Unit", "Bank", "Flops", "Clock", "Power mW", "Written %"],
                                  table_rows(banks, cycles)))

    print(f"window {window[0]:g} to {window[1]:g} ns, cycles " +
          ", ".join(f"{clock} {count}" for clock, count in sorted(cycles.items())))
    for bank in banks:
        if bank["enabled"] is not None:
            print(f"{bank['bank']}: value changed in {bank['writes']} cycles, "
                  f"write condition true in {bank['enabled']}")
    print(f"banks {len(banks)}, counters {len({bank['index'] for bank in banks})}, "
          f"flops {sum(bank['flops'] for bank in banks)}")
    print("BANK ACTIVITY WRITTEN")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (ActivityError, subprocess.TimeoutExpired, OSError, KeyError) as error:
        print(f"BANK ACTIVITY FAIL: {error}")
        sys.exit(1)
