#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("bre_slice", "bre_search", "bre_top")
PARTITIONS = ("bre_slice", "bre_search")
KIT = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lib" / "NLDM"
TOOL_SECONDS = 1800

# SPECIFICATION FIGURES
UTILIZATION_START_PCT = {"bre_slice": 48.0, "bre_search": 44.0}
UTILIZATION_BELOW_PCT = 1.0        # points below the start that the floorplan may land
CHANNEL_MAX_UM = 10.0
STRIP_ASPECT = (5.9, 6.1)          # the 6:1 slot, within one step of the height grid
SLVT_MAX_PCT = 28.0
TURNAROUND_MAX_CYCLES = 18
PERIOD_MAX_CYCLES = 530
IR_DROP_MAX_PCT = 3.0              # top and partition together, per rail
CLOCK_PERIODS_PS = {"clk": 943.0, "axil_clk": 1886.0, "scan_clk": 10000.0}
PORT_SKEW_SHARE = 0.05             # of the period, or PORT_SKEW_MIN_PS where that is larger
PORT_SKEW_MIN_PS = 30.0
PORT_SKEW_MAX_PS = max(PORT_SKEW_SHARE * CLOCK_PERIODS_PS["clk"], PORT_SKEW_MIN_PS)
ECO_CELLS_MAX = {"bre_slice": 300, "bre_search": 300, "bre_top": 100}

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


@dataclass
class Row:
    target: str
    level: str
    figure: str
    limit: str
    passed: bool
    source: str


def relative(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_absolute() and path.is_relative_to(ROOT) else str(path)


def run_tool(command, log, env=None):
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TOOL_SECONDS,
                                env={**os.environ, "TMPDIR": "/tmp", **(env or {})})
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {TOOL_SECONDS} s\n")
        return None, f"timed out after {TOOL_SECONDS} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
        return None, f"exit {result.returncode}: {tail[0]}"
    return result.stdout, None


def openroad(script, log, env):
    return run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], log, env)


# DATABASE SURVEY
SURVEY_TCL = """\
read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
puts "CORE [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]"
set die [$block getDieArea]
puts "DIE [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]"
set used {}
foreach inst [$block getInsts] {
  dict incr used [$inst getMaster]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "BLOCK [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \\
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
}
dict for {master count} $used {
  puts "MASTER [$master getName] [$master getType] [$master isBlock] [expr {[$master getWidth] / $dbu}] \\
    [expr {[$master getHeight] / $dbu}] $count"
}
puts "SURVEY DONE"
"""


def survey(level, odb, work):
    if not odb.is_file():
        return None, f"{relative(odb)} is missing"
    script = work / "survey.tcl"
    script.write_text(SURVEY_TCL)
    output, error = openroad(script, work / f"survey_{level}.log", {"TARGETS_ODB": str(odb)})
    if error:
        return None, f"openroad on {relative(odb)}: {error}"
    if "SURVEY DONE" not in output:
        return None, f"openroad on {relative(odb)} stopped early"
    result = {"core": None, "die": None, "blocks": [], "masters": []}
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "CORE":
            result["core"] = (float(words[1]), float(words[2]))
        elif words[0] == "DIE":
            result["die"] = (float(words[1]), float(words[2]))
        elif words[0] == "BLOCK":
            result["blocks"].append((words[1], words[2], *map(float, words[3:7])))
        elif words[0] == "MASTER":
            result["masters"].append((words[1], words[2], words[3] == "1", float(words[4]), float(words[5]),
                                      int(words[6])))
    if result["core"] is None or result["die"] is None or not result["masters"]:
        return None, f"no die, core or cells in {relative(odb)}"
    return result, None


def standard_cells(facts):
    for name, kind, block, width, height, count in facts["masters"]:
        if block or kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name):
            continue
        yield name, width * height, count


# The floorplan is sized at the starting utilization, and the clock tree and
# repair only add cells, so the final figure may rise above the start but
# must not lie more than a point below it.
def utilization_row(level, facts, error, source):
    start = UTILIZATION_START_PCT[level]
    limit = f"start {start:.0f}%, at least {start - UTILIZATION_BELOW_PCT:.0f}%"
    if error:
        return Row("utilization", level, f"not read ({error})", limit, False, source)
    cells = sum(area * count for _, area, count in standard_cells(facts))
    macros = sum(width * height * count for _, _, block, width, height, count in facts["masters"] if block)
    core = facts["core"][0] * facts["core"][1]
    figure = 100 * (cells + macros) / core
    return Row("utilization", level, f"{figure:.1f}% ({cells:.0f} + {macros:.0f} um2 of {core:.0f})", limit,
               figure >= start - UTILIZATION_BELOW_PCT, source)


def slvt_row(level, facts, error, source):
    limit = f"at most {SLVT_MAX_PCT:.0f}%"
    if error:
        return Row("SLVT share", level, f"not read ({error})", limit, False, source)
    total = sum(count for _, _, count in standard_cells(facts))
    slvt = sum(count for name, _, count in standard_cells(facts) if name.endswith("_SL"))
    if total == 0:
        return Row("SLVT share", level, "no standard cells", limit, False, source)
    share = 100 * slvt / total
    return Row("SLVT share", level, f"{share:.1f}% ({slvt} of {total})", limit, share <= SLVT_MAX_PCT, source)


def channel_rows(facts, error, source):
    limit = f"at most {CHANNEL_MAX_UM:.0f} um"
    if error:
        return [Row("channel width", "bre_top", f"not read ({error})", limit, False, source)]
    partitions = sorted((block for block in facts["blocks"] if block[1] in PARTITIONS), key=lambda block: block[2])
    if len(partitions) != 5:
        return [Row("channel width", "bre_top", f"{len(partitions)} partitions found, 5 expected", limit, False,
                    source)]
    rows = []
    for west, east in zip(partitions, partitions[1:]):
        gap = east[2] - west[4]
        overlap = min(west[5], east[5]) - max(west[3], east[3])
        passed = 0 < gap <= CHANNEL_MAX_UM and overlap > 0
        rows.append(Row(f"channel {west[0]} to {east[0]}", "bre_top", f"{gap:.3f} um", limit, passed, source))
    return rows


def aspect_row(facts, error, source):
    limit = f"{STRIP_ASPECT[0]} to {STRIP_ASPECT[1]} (6:1)"
    if error:
        return Row("strip aspect", "bre_top", f"not read ({error})", limit, False, source)
    width, height = facts["die"]
    ratio = width / height
    return Row("strip aspect", "bre_top", f"{ratio:.2f}:1 ({width:.3f} x {height:.3f} um)", limit,
               STRIP_ASPECT[0] <= ratio <= STRIP_ASPECT[1], source)


# TURNAROUND AND PERIOD
def turnaround_rows(work):
    script = ROOT / "scripts" / "turnaround.sh"
    source = "scripts/turnaround.sh"
    turnaround_limit = f"at most {TURNAROUND_MAX_CYCLES} cycles"
    period_limit = f"at most {PERIOD_MAX_CYCLES} cycles"
    output, error = run_tool([str(script)], work / "turnaround.log")
    settings = []
    for line in (output or "").splitlines():
        match = re.match(r"^PART_STAGES=(\d) ZOOM_STAGES=(\d)\s+(\d+)\s+([\d.]+)\s+(\d+)\s", line)
        if match:
            settings.append((f"PART_STAGES={match[1]} ZOOM_STAGES={match[2]}", int(match[3]), int(match[5])))
    if error or len(settings) != 4:
        reason = error or f"{len(settings)} of 4 repeater settings read"
        return [Row("coarse-to-zoom turnaround", "bre_top", f"not read ({reason})", turnaround_limit, False, source),
                Row("snapshot period", "bre_top", f"not read ({reason})", period_limit, False, source)]
    worst_turnaround = max(settings, key=lambda setting: setting[1])
    worst_period = max(settings, key=lambda setting: setting[2])
    return [Row("coarse-to-zoom turnaround", "bre_top", f"{worst_turnaround[1]} cycles ({worst_turnaround[0]})",
                turnaround_limit, worst_turnaround[1] <= TURNAROUND_MAX_CYCLES, source),
            Row("snapshot period", "bre_top", f"{worst_period[2]} cycles ({worst_period[0]})", period_limit,
                worst_period[2] <= PERIOD_MAX_CYCLES, source)]


# SIGN-OFF FIGURES
def signoff_report(signoff_dir, level):
    path = signoff_dir / level / "report.json"
    if not path.is_file():
        return None, f"{relative(path)} is missing", relative(path)
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as problem:
        return None, f"{relative(path)} unreadable: {problem}", relative(path)
    return report, None, relative(path)


def figure_value(figures, name):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if isinstance(value, (int, float)) else None


def ran(report, name):
    check = report.get("checks", {}).get(name)
    if not check or name in report.get("not_run", []) or check.get("status") not in ("pass", "fail", "open"):
        return None
    return check


# The ir check gives one item per supply net (drop/VDD, drop/VSS).
def rail_drops(report):
    check = ran(report, "ir")
    if not check:
        return None, "the ir check did not run"
    rails = {}
    for item in check.get("items", []):
        name = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not name:
            continue
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not value:
            return None, f"unread item {item.get('name')}: {item.get('text')}"
        rails[name[1]] = float(value[1])
    if not rails:
        return None, "no drop/NET items in the ir check"
    return rails, None


def ir_rows(signoff_dir):
    limit = f"at most {IR_DROP_MAX_PCT:.0f}% per rail, top and partition"
    top, error, top_source = signoff_report(signoff_dir, "bre_top")
    top_rails, top_error = rail_drops(top) if top else (None, error)
    rows = []
    for level in PARTITIONS:
        report, error, source = signoff_report(signoff_dir, level)
        rails, rail_error = rail_drops(report) if report else (None, error)
        sources = f"{top_source}, {source}"
        if top_rails is None or rails is None:
            problem = "; ".join(text for text in (top_error, rail_error) if text)
            rows.append(Row("static IR drop", level, f"not read ({problem})", limit, False, sources))
            continue
        if set(top_rails) != set(rails):
            rows.append(Row("static IR drop", level, f"not read (rails {sorted(top_rails)} and {sorted(rails)} differ)",
                            limit, False, sources))
            continue
        worst = max(rails, key=lambda rail: top_rails[rail] + rails[rail])
        total = top_rails[worst] + rails[worst]
        rows.append(Row("static IR drop", level, f"{total:.2f}% ({worst}: top {top_rails[worst]:.2f} + {rails[worst]:.2f})",
                        limit, total <= IR_DROP_MAX_PCT, sources))
    return rows


# The top's IR run loads its grid with the partitions' power as the top's
# run reports it (macro power, the partitions' own signed-off figures with
# 3 mW an SRAM inside them), so that figure must equal the sum of the
# partitions' own runs: four slices and the search.
PARTITION_COUNT = {"bre_slice": 4, "bre_search": 1}
POWER_MATCH_MW = 0.01


def power_load_row(signoff_dir):
    limit = f"top macro power equals the partitions' own, within {POWER_MATCH_MW} mW"
    top, error, top_source = signoff_report(signoff_dir, "bre_top")
    sources = [top_source]
    if not top:
        return Row("IR load of partitions", "bre_top", f"not read ({error})", limit, False, top_source)
    top_macros = figure_value(top.get("figures", {}), "macro_power_mw")
    parts = 0.0
    for level, count in PARTITION_COUNT.items():
        report, error, source = signoff_report(signoff_dir, level)
        sources.append(source)
        power = figure_value(report.get("figures", {}), "power_mw") if report else None
        if power is None:
            return Row("IR load of partitions", "bre_top", f"not read ({error or 'no power_mw in ' + source})",
                       limit, False, ", ".join(sources))
        parts += count * power
    if top_macros is None:
        return Row("IR load of partitions", "bre_top", "not read (no macro_power_mw in the top's report)", limit,
                   False, ", ".join(sources))
    return Row("IR load of partitions", "bre_top", f"{top_macros:.2f} mW against {parts:.2f} mW", limit,
               abs(top_macros - parts) <= POWER_MATCH_MW, ", ".join(sources))


# Each level's own run judges its port registers in the check clocks, so the
# figure is read from its items (port_skew/MODE/CORNER/CLOCK) rather than
# measured again. Each clock is held to its own period.
def port_skew_rows(signoff_dir):
    rows = []
    for level in LEVELS:
        report, error, source = signoff_report(signoff_dir, level)
        check = ran(report, "clocks") if report else None
        worst = None
        if report and not check:
            error = "the clocks check did not run"
        for item in (check or {}).get("items", []):
            name = re.fullmatch(r"port_skew/(\w+)/(\w+)/(\w+)", item.get("name", ""))
            if not name:
                continue
            value = re.match(r"\s*([-\d.eE]+) ns", item.get("text", ""))
            if not value or name[3] not in CLOCK_PERIODS_PS:
                error = f"unread item {item.get('name')}: {item.get('text')}"
                worst = None
                break
            skew = 1000 * float(value[1])
            bound = max(PORT_SKEW_SHARE * CLOCK_PERIODS_PS[name[3]], PORT_SKEW_MIN_PS)
            if worst is None or skew / bound > worst[0] / worst[1]:
                worst = (skew, bound, f"{name[1]} {name[2]} {name[3]}")
        if worst is None:
            limit = f"at most {PORT_SKEW_SHARE:.0%} of the period or {PORT_SKEW_MIN_PS:.0f} ps"
            rows.append(Row("port register skew", level, f"not read ({error or 'no port_skew items'})", limit, False,
                            source))
            continue
        skew, bound, where = worst
        rows.append(Row("port register skew", level, f"{skew:.1f} ps ({where})", f"at most {bound:.1f} ps from the mean",
                        skew <= bound, source))
    return rows


# Revision B's own run compares its layout with the base's routed database
# ([frozen]), and the ECO limit counts the cells that it adds or moves.
def eco_rows(signoff_dir):
    rows = []
    for level in LEVELS:
        limit = f"at most {ECO_CELLS_MAX[level]} added or moved"
        report, error, source = signoff_report(signoff_dir, f"{level}-revb")
        if report and not ran(report, "frozen"):
            error = "the frozen check did not run"
        figures = report.get("figures", {}) if report and not error else {}
        counts = {name: figure_value(figures, name)
                  for name in ("cells_added", "cells_moved", "cells_removed", "cells_resized")}
        if not error and None in counts.values():
            error = "no " + ", ".join(name for name, value in counts.items() if value is None) + " in the report"
        if error:
            rows.append(Row("revision-B ECO cells", level, f"not read ({error})", limit, False, source))
            continue
        touched = counts["cells_added"] + counts["cells_moved"]
        rows.append(Row("revision-B ECO cells", level,
                        f"{touched:.0f} ({counts['cells_added']:.0f} added, {counts['cells_moved']:.0f} moved; "
                        f"{counts['cells_removed']:.0f} removed, {counts['cells_resized']:.0f} resized)",
                        limit, touched <= ECO_CELLS_MAX[level], source))
    return rows


# PARTITION CLOCK PINS
CLOCK_TCL = """\
read_db $::env(TARGETS_ODB)
foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}
if {$::env(TARGETS_SPEF) ne ""} {
  read_spef $::env(TARGETS_SPEF)
} else {
  source $::env(TARGETS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

# Nets that nothing reads carry no parasitics, so only loaded nets count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated 0
foreach line [split [sta::redirect_string_end] \\n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    puts "UNANNOTATED_NET $name"
  }
}
puts "UNANNOTATED $unannotated"

set ::clock_tree_built 1
source constraints/bre_top_func.sdc
sta::worst_slack_cmd max

proc late_rise {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\\S+ \\S+ \\S+ clk \\^ \\(clock prop\\)} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

foreach cell [get_cells -filter "ref_name == bre_slice || ref_name == bre_search"] {
  set name [get_full_name $cell]
  puts "PIN $name [get_property $cell ref_name] [late_rise [get_pins $name/clk]]"
}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [late_rise $pin]
  if {$arrival ne ""} {
    puts "REGISTER [get_full_name $pin] $arrival"
  }
}
puts "CLOCKS DONE"
"""


def view_insertion(path):
    text = path.read_text()
    pin = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        return None
    match = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;.*?cell_rise\s*\(\s*\w*\s*\)\s*\{\s*"
                      r'values\s*\(\s*"\s*([-\d.eE]+)', pin.group(1), re.S)
    return float(match[1]) if match else None


# CLOCK AT PARTITIONS
def clock_rows(odb, spef, views, work):
    limit = f"within {PORT_SKEW_MAX_PS:.1f} ps of the top's registers"
    source = relative(odb) + (f", {relative(spef)}" if spef else ", placement estimate")

    def failed(reason):
        return [Row("clock at partitions", "bre_top", f"not read ({reason})", limit, False, source)]

    if not odb.is_file():
        return failed(f"{relative(odb)} is missing")
    if spef and not spef.is_file():
        return failed(f"{relative(spef)} is missing")
    insertion = {}
    for level in PARTITIONS:
        if level not in views:
            return failed(f"no slow view of {level} in the top's sign-off configuration")
        if not views[level].is_file():
            return failed(f"view {relative(views[level])} is missing")
        insertion[level] = view_insertion(views[level])
        if insertion[level] is None:
            return failed(f"no max_clock_tree_path on clk in {relative(views[level])}")
    libs = [str(KIT / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}")
            for vt in ("RVT", "LVT", "SLVT")
            for group, stamp in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                 ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
    libs += [str(KIT / "fakeram_256x128.lib")] + [str(views[level]) for level in PARTITIONS]
    missing = [lib for lib in libs if not Path(lib).is_file()]
    if missing:
        return failed(f"Liberty {missing[0]} is missing")
    script = work / "clocks.tcl"
    script.write_text(CLOCK_TCL)
    output, error = openroad(script, work / "clocks.log", {
        "TARGETS_ODB": str(odb), "TARGETS_SPEF": str(spef or ""), "TARGETS_LIBS": " ".join(libs),
        "TARGETS_PLATFORM": str(KIT.parent.parent)})
    if error:
        return failed(f"openroad: {error}")
    if "CLOCKS DONE" not in output:
        return failed("openroad stopped early")
    pins = {}
    registers = []
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["UNANNOTATED"] and words[1] != "0":
            return failed(f"{words[1]} loaded nets without parasitics")
        if words[:1] == ["PIN"]:
            if len(words) != 4:
                return failed(f"no clock arrival at {words[1]}/clk")
            pins[words[1]] = (words[2], float(words[3]))
        elif words[:1] == ["REGISTER"]:
            registers.append(float(words[2]))
    if len(pins) != 5 or not registers:
        return failed(f"{len(pins)} partition clock pins and {len(registers)} top registers timed")
    return clock_alignment_rows(pins, insertion, registers, source)


# A partition's registers see the clock at its pin plus its view's insertion
# delay, and they meet the top's channel flops and each other on port paths.
# The masters' insertion delays differ, so the top tree aligns registers,
# not pins (R9 in the review table). Registers are held to the port register
# bound against the mean of the top's own registers and against each other. The pin spread is
# recorded, and between instances of one master it equals the register
# spread.
def clock_alignment_rows(pins, insertion, registers, source):
    limit = f"within {PORT_SKEW_MAX_PS:.1f} ps of the top's registers"
    spread_limit = f"at most {PORT_SKEW_MAX_PS:.1f} ps"
    mean = sum(registers) / len(registers)
    rows = [Row("top clock insertion", "bre_top",
                f"mean {mean:.1f} ps, {min(registers):.1f} to {max(registers):.1f} ps "
                f"over {len(registers)} registers", "recorded", True, source)]
    aligned = []
    for name in sorted(pins):
        master, arrival = pins[name]
        offset = arrival + insertion[master] - mean
        aligned.append(offset)
        rows.append(Row(f"clock at {name}/clk", "bre_top",
                        f"{offset:+.1f} ps (pin {arrival:.1f} + view {insertion[master]:.1f} - top mean {mean:.1f})",
                        limit, abs(offset) <= PORT_SKEW_MAX_PS, source))
    spread = max(aligned) - min(aligned)
    rows.append(Row("clock spread over partition registers", "bre_top", f"{spread:.1f} ps (pin plus view insertion)",
                    spread_limit, spread <= PORT_SKEW_MAX_PS, source))
    arrivals = [arrival for _, arrival in pins.values()]
    per_master = ", ".join(
        f"{master} {max(a for m, a in pins.values() if m == master) - min(a for m, a in pins.values() if m == master):.1f} ps"
        for master in sorted({m for m, _ in pins.values()}))
    rows.append(Row("clock spread over partition pins", "bre_top",
                    f"{max(arrivals) - min(arrivals):.1f} ps ({per_master})", "recorded", True, source))
    return rows


# REPORT
def partition_views():
    config = tomllib.loads((ROOT / "signoff" / "bre_top.toml").read_text())
    views = {}
    for macro in config.get("macro", []):
        if macro.get("name") in PARTITIONS and macro.get("lib", {}).get("slow"):
            views[macro["name"]] = ROOT / macro["lib"]["slow"]
    return views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="final", help="final or placed: the stage each level is read at")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH", help="database of one level")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--spef", help="top SS parasitics (default: the top's full sign-off run)")
    parser.add_argument("--view", action="append", default=[], metavar="PARTITION=PATH",
                        help="slow timing view (default: the top's sign-off configuration)")
    arguments = parser.parse_args()

    work = ROOT / "build" / "targets"
    work.mkdir(parents=True, exist_ok=True)
    signoff_dir = ROOT / arguments.signoff_dir
    databases = {level: ROOT / "build" / level / f"{arguments.database}.odb" for level in LEVELS}
    for setting in arguments.odb:
        level, path = setting.split("=", 1)
        databases[level] = ROOT / path
    views = partition_views()
    for setting in arguments.view:
        level, path = setting.split("=", 1)
        views[level] = ROOT / path
    if arguments.spef:
        spef = ROOT / arguments.spef
    elif arguments.database == "placed":
        spef = None
    else:
        spef = signoff_dir / "bre_top" / "parasitics" / "SS.spef"

    rows = []
    for level in LEVELS:
        facts, error = survey(level, databases[level], work)
        source = relative(databases[level])
        if level in PARTITIONS:
            rows.append(utilization_row(level, facts, error, source))
        else:
            rows.append(aspect_row(facts, error, source))
            rows.extend(channel_rows(facts, error, source))
        rows.append(slvt_row(level, facts, error, source))
    rows.extend(turnaround_rows(work))
    rows.extend(ir_rows(signoff_dir))
    rows.append(power_load_row(signoff_dir))
    rows.extend(clock_rows(databases["bre_top"], spef, views, work))
    rows.extend(port_skew_rows(signoff_dir))
    rows.extend(eco_rows(signoff_dir))

    widths = [max(len(getattr(row, field)) for row in rows) for field in ("target", "level", "figure", "limit")]
    header = ("target", "level", "figure", "limit")
    print("  ".join(word.ljust(width) for word, width in zip(header, widths)) + "  result  source")
    for row in rows:
        cells = (row.target, row.level, row.figure, row.limit)
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths))
              + f"  {'PASS' if row.passed else 'FAIL':6}  {row.source}")
    failures = sum(not row.passed for row in rows)
    print(f"targets: {'PASS' if not failures else f'FAIL, {failures} of {len(rows)} rows'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
