#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
MODES = ("func", "shift")
GROUPS = [
    ("chip inputs", "from", "chip_i* chip_q* chip_valid chip_first chip_phase* chip_last"),
    ("tap inputs", "from", "tap_i* tap_q* tap_valid"),
    ("tap_ready", "to", "tap_ready"),
    ("run_en", "from", "run_en"),
    ("decisions", "to", "dec_data* dec_valid"),
    ("APB inputs", "from", "apb_addr* apb_sel apb_enable apb_write apb_wdata*"),
    ("APB outputs", "to", "apb_rdata* apb_ready apb_slverr"),
    ("resets", "from", "core_rst_n presetn"),
    ("test pins", "from", "test_mode scan_en"),
    ("scan_in", "from", "scan_in*"),
    ("scan_out", "to", "scan_out*"),
]
# Held by case analysis in each mode, and scan_out gated by scan_en in
# function, so they have no path there.
HELD = {"func": {"test pins", "scan_out"}, "shift": {"test pins"}}
# Resets have no hold relation (false path in the SDC).
NO_HOLD = {"resets"}

SESSION = r"""
foreach lib $::env(PORT_SLACK_LIBS) { read_liberty $lib }
read_db $::env(PORT_SLACK_ODB)
read_spef $::env(PORT_SLACK_SPEF)
set ::MODE $::env(PORT_SLACK_MODE)
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACK_SDC)

proc lowest {ends} {
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

foreach {name direction ports} $::env(PORT_SLACK_GROUPS) {
  set setup [lowest [find_timing_paths -$direction [get_ports $ports] -path_delay max -group_path_count 1]]
  set hold [lowest [find_timing_paths -$direction [get_ports $ports] -path_delay min -group_path_count 1]]
  puts "group\t$name\t$setup\t$hold"
}

# In shift the SDC times the two clocks as one pair, with the chip's
# pin-to-pin skew as inter-clock hold uncertainty.
if {$::MODE eq "shift"} {
  foreach {from to} {clk_core pclk pclk clk_core} {
    set hold [lowest [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -group_path_count 1]]
    puts "crossing\t$from\t$to\t$hold"
  }
}
"""


def session(corner, mode, args):
    cells = args.liberty / f"sg13g2_stdcell_{corner}.lib"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / \
        f"RM_IHPSG13_1P_64x64_c2_bm_bist_{CORNERS[corner]}.lib"
    spef = args.parasitics / f"{corner}.spef"
    for path in (cells, sram, spef, args.odb):
        if not path.is_file():
            return corner, mode, None, f"{path} is missing"
    groups = " ".join(f"{{{name}}} {direction} {{{ports}}}" for name, direction, ports in GROUPS)
    env = {**os.environ, "PORT_SLACK_LIBS": f"{cells} {sram}", "PORT_SLACK_ODB": str(args.odb),
           "PORT_SLACK_SPEF": str(spef), "PORT_SLACK_MODE": mode, "PORT_SLACK_SDC": str(args.sdc),
           "PORT_SLACK_GROUPS": groups}
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SESSION)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
                                capture_output=True, text=True, env=env, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return corner, mode, None, str(error)
    finally:
        Path(script.name).unlink()
    lines = [line.split("\t") for line in result.stdout.splitlines() if line.startswith(("group\t", "crossing\t"))]
    crossings = len([line for line in lines if line[0] == "crossing"])
    if result.returncode != 0 or len([line for line in lines if line[0] == "group"]) != len(GROUPS) or \
            crossings != (2 if mode == "shift" else 0):
        return corner, mode, None, f"openroad exit {result.returncode}:\n{result.stdout[-1500:]}{result.stderr[-1500:]}"
    return corner, mode, lines, None


def figure(value):
    return f"{float(value):+.3f}" if value else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, default=ROOT / "build/signoff/cck_demod",
                        help="a whole sign-off run's folder, whose layout/final.odb and parasitics/ are read")
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--parasitics", type=Path, help="a folder of CORNER.spef")
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/lib",
                        help="folder of the cell Liberty; by default the platform's, which sign-off times with")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/cck_demod.sdc")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.odb = args.odb or args.run / "layout/final.odb"
    args.parasitics = args.parasitics or args.run / "parasitics"
    if "PDK_ROOT" not in os.environ:
        sys.exit("port_slack: FAIL PDK_ROOT is not set")

    jobs = [(corner, mode) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: session(*job, args), jobs))

    print(f"port_slack: {args.odb}, parasitics {args.parasitics}, cells from {args.liberty}")
    print(f"{'mode':6} {'corner':16} {'group':13} {'setup ns':>9} {'hold ns':>9}")
    failed = []
    for corner, mode, lines, error in results:
        if error:
            failed.append(f"{mode} {corner}: {error}")
            continue
        for record in lines:
            if record[0] == "group":
                _, name, setup, hold = record
                if name in HELD.get(mode, set()):
                    if setup or hold:
                        failed.append(f"{mode} {corner}: {name} has paths although held")
                    print(f"{mode:6} {corner:16} {name:13} {'held':>9} {'held':>9}")
                    continue
                if not setup or (not hold and name not in NO_HOLD):
                    failed.append(f"{mode} {corner}: {name} has no {'setup' if not setup else 'hold'} path")
                if (setup and float(setup) < 0) or (hold and float(hold) < 0):
                    failed.append(f"{mode} {corner}: {name} misses its budget")
                print(f"{mode:6} {corner:16} {name:13} {figure(setup):>9} {figure(hold):>9}")
            else:
                _, source, sink, hold = record
                if not hold:
                    failed.append(f"{mode} {corner}: no path from {source} to {sink}")
                elif float(hold) < 0:
                    failed.append(f"{mode} {corner}: {source} to {sink} misses hold by {-float(hold):.3f} ns")
                print(f"{mode:6} {corner:16} {source + '>' + sink:13} {'':>9} {figure(hold):>9}")
    for line in failed:
        print(f"port_slack: FAIL {line}")
    print("port_slack: FAIL" if failed else "port_slack: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
