import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = {"ss": "SS", "ff": "FF"}
MODES = ("func", "shift")
SRAMS = ("fakeram_256x64", "fakeram7_128x64", "fakeram_32x46")
KINDS = {"input": ("setup", "hold"), "output": ("c2o_max", "c2o_min")}
LABELS = {"setup": "setup", "hold": "hold", "c2o_max": "clock-to-output late", "c2o_min": "clock-to-output early"}
# the sign of a difference (Liberty less layout) that makes the view pessimistic
PESSIMISTIC = {"setup": 1, "hold": 1, "c2o_max": 1, "c2o_min": -1}

# total loads of the layout and the view agree with a table's index to the Liberty's four decimals
LOAD_TOLERANCE = 0.01

results = []
largest = {}


def report(ok, item, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item} {detail}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def kit_liberty(flow_home, corner):
    """The corner's cell libraries as the platform names them, in the three threshold flavours."""
    folder = pathlib.Path(flow_home) / "platforms/asap7/lib/NLDM"
    groups = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
              ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))
    return [str(folder / f"asap7sc7p5t_{group}_{vt}_{CORNERS[corner]}_nldm_{date}")
            for vt in ("LVT", "RVT", "SLVT") for group, date in groups]


def kit_lefs(flow_home):
    folder = pathlib.Path(flow_home) / "platforms/asap7/lef"
    return [str(folder / "asap7_tech_1x_201209.lef")] + [str(folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]


def parse_lines(path):
    """Lines of a session's output as lists of words; None if the session stopped before 'done'."""
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError:
        return None
    if not lines or lines[-1] != ["done"]:
        return None
    return lines[:-1]


class Sessions:
    """Runs the tools' sessions side by side, and keeps a timing session's output under the hash
    of its inputs, so that a case that changes one view repeats only the sessions that read it."""

    def __init__(self, work, jobs, args):
        self.work = work
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs)
        self.args = args
        self.hashes = {}

    def file_hash(self, path):
        path = os.path.realpath(path)
        if path not in self.hashes:
            self.hashes[path] = sha256(path) if os.path.isfile(path) else "missing"
        return self.hashes[path]

    def digest(self, paths, extra):
        digest = hashlib.sha256(extra.encode())
        for path in paths:
            digest.update(f"{os.path.realpath(path)} {self.file_hash(path)}\n".encode())
        return digest.hexdigest()[:24]

    def run(self, name, command, env, output, cache_inputs=None):
        def job():
            log = self.work / f"{name}.log"
            cached = None
            if cache_inputs is not None:
                settings = {name: " ".join(os.path.realpath(word) if os.path.exists(word) else word for word in value.split())
                            for name, value in env.items() if name != "VIEWS_OUT"}
                key = self.digest(cache_inputs, json.dumps([command, sorted(settings.items())]))
                cached = self.args.cache / f"{key}.out"
                if cached.is_file() and cached.with_suffix(".log").is_file():
                    output.write_bytes(cached.read_bytes())
                    log.write_bytes(cached.with_suffix(".log").read_bytes())
                    return log, "cached"
            output.unlink(missing_ok=True)
            try:
                with open(log, "w") as file:
                    code = subprocess.run(command, env={**os.environ, **env}, stdout=file, stderr=subprocess.STDOUT,
                                          timeout=self.args.timeout).returncode
            except subprocess.TimeoutExpired:
                return log, "timed out"
            except OSError as error:
                return log, f"did not start ({error})"
            if code == 0 and cached is not None and parse_lines(output) is not None:
                cached.parent.mkdir(parents=True, exist_ok=True)
                cached.write_bytes(output.read_bytes())
                cached.with_suffix(".log").write_bytes(log.read_bytes())
            return log, f"exit {code}"
        return self.pool.submit(job)


def read_manifest(path):
    """Size and SHA-256 of each file that the manifest lists, found by the header's column names."""
    if not path.is_file():
        return None
    rows = {}
    columns = None
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if line.startswith("#"):
            continue
        if columns is None:
            if words[0] != "file" or "bytes" not in words or "sha256" not in words:
                return None
            columns = (words.index("bytes"), words.index("sha256"))
            continue
        if len(words) <= max(columns):
            return None
        rows[words[0]] = (words[columns[0]], words[columns[1]])
    return rows


def netlist_ports(lines):
    return {words[1]: words[2] for words in lines if words[0] == "port"}


def compare_pins(item, reference, found, what):
    extra = sorted(set(found) - set(reference))
    lacking = sorted(set(reference) - set(found))
    turned = sorted(name for name in set(found) & set(reference) if found[name] != reference[name])
    problems = []
    if lacking:
        problems.append(f"lacks {len(lacking)}: {' '.join(lacking[:6])}")
    if extra:
        problems.append(f"has {len(extra)} the netlist lacks: {' '.join(extra[:6])}")
    if turned:
        problems.append(f"{len(turned)} of another direction: {' '.join(turned[:6])}")
    if problems:
        report(False, item, f"{what}: " + "; ".join(problems))
    else:
        report(True, item, f"{what}: the netlist's {len(reference)} ports, same directions")


SPARE_PIN = re.compile(r"(^|/)spare_g\d+_[^/]*/[^/]+$")


def annotation(log):
    """Drivers without parasitics and with part of them, from the session's annotation report.

    Spare cells drive nothing by design, so their pins are left out. A section whose listed
    drivers do not add up to its count is not read."""
    inside = False
    counts = {}
    listed = {}
    section = None
    for line in open(log, errors="replace"):
        if line.startswith("@@ annotation"):
            inside = "begin" in line
            section = None
        elif inside:
            match = re.match(r"Found (\d+) (partially )?unannotated drivers", line)
            if match:
                section = bool(match.group(2))
                counts[section] = int(match.group(1))
                listed[section] = []
            elif section is not None and line.strip():
                listed[section].append(line.strip())
    if len(counts) != 2 or any(len(listed[key]) != counts[key] for key in counts):
        return None
    return tuple(sum(1 for name in listed[key] if not SPARE_PIN.search(name)) for key in (False, True))


def log_lines(log, begin, end):
    """Warnings and errors that a session printed between two of its markers."""
    inside = False
    found = []
    for line in open(log, errors="replace"):
        if line.startswith(f"@@ {begin}"):
            inside = True
        elif line.startswith(f"@@ {end}"):
            inside = False
        elif inside and re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line, re.IGNORECASE):
            found.append(line.strip())
    return found


def check_level(level, args, sessions):
    folder = args.handoff / level
    work = args.work / level
    work.mkdir(parents=True, exist_ok=True)
    files = {
        "odb": folder / f"{level}.odb", "gds": folder / f"{level}.gds", "lef": folder / f"{level}.lef",
        "netlist": folder / f"{level}.v", "spef": folder / f"{level}.spef",
        "func": folder / f"{level}.func.sdc", "shift": folder / f"{level}.shift.sdc",
    }
    liberty = {(mode, corner): folder / f"{level}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS}
    # the partition's Liberty that the top was laid out with stays in the hand-off under its own name
    layout_views = {corner: folder / f"{level}_layout_{corner}.lib" for corner in CORNERS} if level == "ire_part" else {}
    views = [*files.values(), *liberty.values(), *layout_views.values()]
    view_sdc = {mode: args.view_sdc[f"{level}.{mode}"] for mode in MODES}
    ports = {mode: args.ports[f"{level}.{mode}"].split() for mode in MODES}

    # every view there
    lacking = [str(path) for path in [*views, *view_sdc.values()] if not path.is_file() or path.stat().st_size == 0]
    report(not lacking, f"{level}.files", f"missing or empty: {' '.join(lacking)}" if lacking
           else f"{len(views)} views and the views' SDC of each mode")
    if lacking:
        return

    # manifest
    manifest = args.handoff / "manifest.tsv"
    rows = read_manifest(manifest)
    if not rows:
        report(False, f"{level}.manifest", f"{manifest} is missing, has no header or has an unparsed line")
    else:
        stale = [path.name for path in views
                 if rows.get(f"{level}/{path.name}") != (str(path.stat().st_size), sessions.file_hash(path))]
        report(not stale, f"{level}.manifest", f"size or SHA-256 differs: {' '.join(stale)}" if stale else "size and SHA-256 of every view as listed")

    # the sessions: layout tool, KLayout, timing tool
    flow_home = args.flow_home
    extra_libs = {(mode, corner): [str(pathlib.Path(flow_home) / f"platforms/asap7/lib/NLDM/{name}.lib") for name in SRAMS]
                  for mode in MODES for corner in CORNERS}
    extra_lefs = [str(pathlib.Path(flow_home) / f"platforms/asap7/lef/{name}.lef") for name in SRAMS]
    if level == "ire_top":
        part = args.handoff / "ire_part"
        extra_libs = {(mode, corner): [str(part / f"ire_part_{mode}_{corner}.lib")] for mode in MODES for corner in CORNERS}
        extra_lefs = [str(part / "ire_part.lef")]
    router = [args.router, "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/check_views_layout.tcl")]
    sta = [args.sta, "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/check_views_timing.tcl")]
    timing_script = str(ROOT / "scripts/check_views_timing.tcl")
    # the layout's own timing comes from the router, which repaired the layout and wrote its views;
    # the timing tool reads the Liberty back, as the SoC will
    layout_timing = [args.router, "-no_init", "-no_splash", "-threads", "1", "-exit", timing_script]

    jobs = {}
    out = {}
    out["lef"] = work / "lef.out"
    jobs["lef"] = sessions.run(f"{level}/lef", router, {"VIEWS_TOP": level, "VIEWS_LEF": str(files["lef"]),
                               "VIEWS_KIT_LEFS": " ".join(kit_lefs(flow_home) + extra_lefs), "VIEWS_OUT": str(out["lef"])}, out["lef"])
    out["odb"] = work / "odb.out"
    jobs["odb"] = sessions.run(f"{level}/odb", router, {"VIEWS_TOP": level, "VIEWS_ODB": str(files["odb"]),
                               "VIEWS_OUT": str(out["odb"])}, out["odb"])
    out["gds"] = work / "gds.out"
    jobs["gds"] = sessions.run(f"{level}/gds", [args.python, str(ROOT / "scripts/check_views_gds.py"), str(files["gds"]), level,
                               str(out["gds"])], {}, out["gds"])
    # the layout is timed at the loads that are index points of the view's own tables
    tables = {(mode, corner): output_tables(liberty[mode, corner]) for mode in MODES for corner in CORNERS}
    for mode in MODES:
        for corner in CORNERS:
            cells = kit_liberty(flow_home, corner) + extra_libs[mode, corner]
            common = {"VIEWS_LIBERTY": " ".join(cells), "VIEWS_NETLIST": str(files["netlist"]), "VIEWS_TOP": level,
                      "VIEWS_SPEF": str(files["spef"])}
            name = f"layout_{mode}_{corner}"
            out[name] = work / f"{name}.out"
            jobs[name] = sessions.run(f"{level}/{name}", layout_timing, {
                **common, "VIEWS_ROLE": "layout", "VIEWS_SDC": str(view_sdc[mode]), "VIEWS_PORTS": " ".join(ports[mode]),
                "VIEWS_LOADS": load_list(tables[mode, corner], ports[mode]), "VIEWS_OUT": str(out[name])}, out[name],
                cache_inputs=cells + [str(files["netlist"]), str(files["spef"]), str(view_sdc[mode]), timing_script])
            name = f"sdc_{mode}_{corner}"
            out[name] = work / f"{name}.out"
            jobs[name] = sessions.run(f"{level}/{name}", sta, {**common, "VIEWS_ROLE": "sdc", "VIEWS_SDC": str(files[mode]),
                                      "VIEWS_PORTS": "", "VIEWS_OUT": str(out[name])}, out[name],
                                      cache_inputs=cells + [str(files["netlist"]), str(files["spef"]), str(files[mode]), timing_script])

    def finish(name):
        log, state = jobs[name].result()
        lines = parse_lines(out[name])
        if lines is None:
            report(False, f"{level}.{name}", f"the session stopped without a result ({state}, see {log})")
        return lines, log

    # netlist and SPEF as the router reads them, in the layout sessions of mode func
    reference = None
    layout = {}
    for mode in MODES:
        for corner in CORNERS:
            lines, log = finish(f"layout_{mode}_{corner}")
            if lines is not None:
                layout[mode, corner] = lines
    for corner in CORNERS:
        lines = layout.get(("func", corner))
        if lines is None:
            continue
        log = work / f"layout_func_{corner}.log"
        if reference is None:
            reference = netlist_ports(lines)
            report(bool(reference), f"{level}.netlist", f"{files['netlist'].name} read and linked as {level}, {len(reference)} ports")
        problems = log_lines(log, "spef begin", "spef end")
        counts = annotation(log)
        if counts is None:
            problems.append("no annotation report")
        cells = sum(int(words[1]) for words in lines if words[0] == "cells")
        # outputs that drive nothing, such as a full adder's unused carry, have no parasitics
        if counts is not None and (not cells or 100 * sum(counts) >= cells):
            problems.append(f"{counts[0]} drivers without parasitics and {counts[1]} with part of them, of {cells} cells")
        report(not problems, f"{level}.spef.{corner}", "; ".join(problems[:3]) if problems
               else f"{files['spef'].name} read on the netlist, {sum(counts)} of {cells} cells' drivers without parasitics (under 1 %)")

    # LEF and database by the layout tool
    for name, what in (("lef", "LEF abstract"), ("odb", "database")):
        lines, log = finish(name)
        if lines is None:
            continue
        named = [words[1] for words in lines if words[0] == "name"]
        if named != [level]:
            report(False, f"{level}.{name}", f"{what} holds no {level} (found {named})")
            continue
        pins = {words[1]: words[3].lower() for words in lines if words[0] == "pin" and words[2] == "SIGNAL"}
        supplies = sorted(words[1] for words in lines if words[0] == "pin" and words[2] in ("POWER", "GROUND"))
        size = [float(value) for words in lines if words[0] == "size" for value in words[1:3]]
        out[f"{name}_size"] = size
        report(True, f"{level}.{name}", f"{what} read, {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} signal pins, supplies {' '.join(supplies)}")
        if supplies != ["VDD", "VSS"]:
            report(False, f"{level}.{name}-supplies", f"supply pins {supplies}, expected VDD and VSS")
        if reference:
            compare_pins(f"{level}.{name}-pins", reference, pins, what)

    # GDS by KLayout
    lines, log = finish("gds")
    if lines is not None:
        tops = [words[1:] for words in lines if words[0] == "tops"]
        box = [float(value) for words in lines if words[0] == "bbox" for value in words[1:5]]
        if tops != [[level]] or not box:
            report(False, f"{level}.gds", f"top cells {tops}, expected {level} alone")
        elif "lef_size" in out:
            width, height = out["lef_size"]
            inside = box[0] >= -0.001 and box[1] >= -0.001 and box[2] <= width + 0.001 and box[3] <= height + 0.001
            report(inside, f"{level}.gds", f"top cell {level}, drawn from ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, "
                   f"{'inside' if inside else 'outside'} the abstract's {width:.3f} x {height:.3f}")
        # the partitions' layout merged into the top's
        if level == "ire_top":
            placed = {words[1]: (int(words[2]), int(words[3])) for words in lines if words[0] == "child"}
            expected = len(re.findall(r"^\s*ire_part\s+\S+\s*\(", files["netlist"].read_text(), re.M))
            count, content = placed.get("ire_part", (0, 0))
            report(expected > 0 and count == expected and content > 0, f"{level}.gds-partitions",
                   f"ire_part placed {count} times in the GDS with {content} instances inside, {expected} in the netlist")

    # standalone SDC of each mode, read on the netlist and SPEF
    for mode in MODES:
        text = files[mode].read_text()
        sourced = [line for line in text.splitlines() if re.match(r"\s*source\s", line)]
        report(not sourced, f"{level}.sdc-{mode}", f"sources {sourced[0].strip()}" if sourced else f"{files[mode].name} sources no file")
        for corner in CORNERS:
            lines, log = finish(f"sdc_{mode}_{corner}")
            if lines is None:
                continue
            problems = log_lines(log, "sdc begin", "sdc end")
            slack = {words[1]: words[2] for words in lines if words[0] == "slack"}
            report(not problems, f"{level}.sdc-{mode}.{corner}",
                   "; ".join(problems[:3]) if problems else f"read without a warning; worst setup slack {slack.get('max')} ps, hold {slack.get('min')} ps")

    # Liberty of each mode and corner: read back alone in a wrapper, its pins, and its timing
    # against the layout's in the same mode, at the same total loads
    wrapper = work / "wrapper.v"
    write_wrapper(wrapper, files["netlist"], level)
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in layout or not reference:
                continue
            lines = layout[mode, corner]
            clocks = [value for words in lines if words[0] == "clock" for value in words[1:3]]
            name = f"liberty_{mode}_{corner}"
            out[name] = work / f"{name}.out"
            jobs[name] = sessions.run(f"{level}/{name}", sta, {
                "VIEWS_ROLE": "liberty", "VIEWS_LIBERTY": str(liberty[mode, corner]), "VIEWS_NETLIST": str(wrapper),
                "VIEWS_TOP": "views_wrapper", "VIEWS_PORTS": " ".join(ports[mode]), "VIEWS_CLOCKS": " ".join(clocks),
                "VIEWS_LOADS": load_list(tables[mode, corner], ports[mode]), "VIEWS_DERATES": ";".join(derates(view_sdc[mode])),
                "VIEWS_OUT": str(out[name])}, out[name])

    for mode in MODES:
        for corner in CORNERS:
            path = liberty[mode, corner]
            case = f"{mode}.{corner}"
            if (mode, corner) not in layout or not reference:
                report(False, f"{level}.liberty.{case}", "no layout timing to compare with")
                continue
            view, log = finish(f"liberty_{mode}_{corner}")
            if view is None:
                continue
            problems = log_lines(log, "sdc begin", "sdc end")
            report(not problems, f"{level}.liberty.{case}", "; ".join(problems[:3]) if problems
                   else f"{path.name} read and linked in a wrapper")
            compare_pins(f"{level}.liberty-ports.{case}", reference, netlist_ports(view), f"{path.name} as linked")
            compare_pins(f"{level}.liberty-pins.{case}", reference, liberty_pins(path), f"{path.name}'s pin groups")
            compare_timing(level, mode, corner, path, ports[mode], reference, layout[mode, corner], view,
                           tables[mode, corner], args.tolerance)

    # the partition views that the top was laid out with are the ones handed off
    if level == "ire_top" and args.part_views:
        listed = args.part_views / "views.md5"
        pairs = {"ire_part.lef": "ire_part.lef", "ire_part_slow.lib": "ire_part_layout_ss.lib",
                 "ire_part_fast.lib": "ire_part_layout_ff.lib", "6_final.v": "ire_part.v"}
        sums = {}
        if listed.is_file():
            for line in open(listed):
                words = line.split()
                if len(words) == 2:
                    sums[words[1]] = words[0]
        differ = []
        for used, handed in pairs.items():
            path = args.handoff / "ire_part" / handed
            actual = hashlib.md5(path.read_bytes()).hexdigest() if path.is_file() else "missing"
            if sums.get(used) != actual:
                differ.append(handed)
        report(bool(sums) and not differ, "ire_top.partition-views",
               f"differ from those the top was laid out with ({listed}): {' '.join(differ) or 'list unread'}" if differ or not sums
               else "LEF, layout Liberty and netlist of the partition equal those the top was laid out with")

    if level == "ire_top":
        check_free_regions(level, files, work, sessions)


def measures(lines):
    """Figures of a timing session by port, clock and kind, each a dict of load (or '-') to ps or None."""
    found = {}
    for words in lines:
        if words[0] == "measure":
            port, clock, kind, load, value = words[1:6]
            found.setdefault((port, clock, kind), {})[load] = None if value == "none" else float(value)
    return found


def compare_timing(level, mode, corner, path, ports, reference, layout, view, tables, tolerance):
    """Every named arc of the Liberty against the layout's, at each load compared, within the tolerance
    on both sides."""
    measured, modelled = measures(layout), measures(view)
    totals = {(words[1], words[2]): float(words[3]) for words in layout if words[0] == "total"}
    view_totals = {(words[1], words[2]): float(words[3]) for words in view if words[0] == "total"}
    for pair in ports:
        port, clock = pair.split(":")
        direction = reference.get(port)
        if direction not in KINDS:
            report(False, f"{level}.{mode}.{corner}.{pair}", f"no such port in the netlist, or of direction {direction}")
            continue
        for kind in KINDS[direction]:
            item = f"{level}.{mode}.{corner}.{kind}.{pair}"
            table = tables.get(port, "has no such output pin")
            if direction == "output" and not isinstance(table, dict):
                report(False, item, f"{LABELS[kind]}: {port} of {path.name} {table}")
                continue
            want, have = measured.get((port, clock, kind), {}), modelled.get((port, clock, kind), {})
            points = [load for load in want if want[load] is not None]
            if not points:
                report(False, item, f"{LABELS[kind]}: the layout has no path from {clock}" if direction == "output"
                       else f"{LABELS[kind]}: the layout has no path to a register of {clock}")
                continue
            lacking = [load for load in points if have.get(load) is None]
            if lacking:
                report(False, item, f"{LABELS[kind]}: {path.name} has no arc to {clock}" if direction == "input"
                       else f"{LABELS[kind]}: {path.name} has no arc from {clock}")
                continue
            # the layout must see the total load that the view's table has as its index
            problems = []
            for load in points if direction == "output" else []:
                index = table["index"][table["loads"].index(load)]
                for what, total in (("layout", totals.get((port, load))), ("wrapper", view_totals.get((port, load)))):
                    if total is None or abs(total - index) > LOAD_TOLERANCE:
                        problems.append(f"the {what}'s total load at {load} fF external is {total} fF, not the table's {index} fF")
            errors = {load: have[load] - want[load] for load in points}
            worst = max(points, key=lambda load: abs(errors[load]))
            record(level, kind, errors[worst], item)
            at = (f" at {len(points)} table loads from {table['index'][0]} to {table['index'][-1]} fF, worst at "
                  f"{table['index'][table['loads'].index(worst)]} fF") if direction == "output" else ""
            side = "pessimistic" if errors[worst] * PESSIMISTIC[kind] > 0 else "optimistic"
            detail = (f"{LABELS[kind]}{at}: Liberty {have[worst]:.2f} ps, layout {want[worst]:.2f} ps, "
                      f"{errors[worst]:+.2f} ps {side} (tolerance {tolerance} ps)")
            ok = abs(errors[worst]) <= tolerance and not problems
            report(ok, item, "; ".join(problems[:2]) if problems else detail)


def record(level, kind, error, item):
    side = "late" if kind in ("setup", "c2o_max") else "early"
    key = (level, side)
    if key not in largest or abs(error) > abs(largest[key][0]):
        largest[key] = (error, item)


def output_tables(path):
    """For each output pin of the Liberty, the load axis that all its clock-to-output tables share, and
    the external loads at which a consumer's total load (the pin's own capacitance and the load) lands on
    those index points; a reason in place of the axis where there is none."""
    text = path.read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indices = dict(re.findall(r'index_(\d)\("([^"]*)"\)', body))
        templates[name] = {variable: [float(value) for value in indices.get(number, "").split(",") if value]
                           for number, variable in variables}
    tables = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        pin = match.group(1)
        block = text[match.start():block_end(text, match.start())]
        if not re.search(r"direction\s*:\s*output", block):
            continue
        axes = []
        for group in block.split("timing()")[1:]:
            if not re.search(r"timing_type\s*:\s*(rising|falling)_edge", group):
                continue
            for template in re.findall(r"cell_(?:rise|fall)\((\w+)\)", group):
                axes.append(templates.get(template, {}).get("total_output_net_capacitance"))
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)", block, re.M)
        if not axes:
            tables[pin] = "has no clock-to-output table"
        elif None in axes or not capacitance:
            tables[pin] = "has a clock-to-output table without a load axis, or no pin capacitance"
        else:
            common = sorted(set.intersection(*(set(axis) for axis in axes)))
            own = float(capacitance.group(1))
            if not common or common[0] < own - LOAD_TOLERANCE:
                tables[pin] = f"has no table load shared by all its tables at or above its pin capacitance {own} fF"
            else:
                tables[pin] = {"index": common, "loads": [f"{max(index - own, 0.0):.4f}" for index in common]}
    return tables


def load_list(tables, ports):
    names = {pair.split(":")[0] for pair in ports}
    return " ".join(f"{port}:{','.join(table['loads'])}" for port, table in sorted(tables.items())
                    if port in names and isinstance(table, dict))


def block_end(text, start):
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end + 1
    return len(text)


def free_regions(layers, obstructions, blockages):
    """Regions the abstract must leave free, by layer: the block's routing blockages on a metal layer,
    where both metal layers are free on a cut layer, and the hard placement blockages on the cells' own layers."""
    free = {}
    for name, box in obstructions:
        free.setdefault(name, []).append(box)
    for name, (kind, below, above) in layers.items():
        if kind == "CUT" and below in free and above in free:
            pieces = [piece for lower in free[below] for upper in free[above] if (piece := intersection(lower, upper))]
            if pieces:
                free[name] = pieces
    for name, (kind, _, _) in layers.items():
        if kind in ("IMPLANT", "MASTERSLICE") and blockages:
            free[name] = list(blockages)
    return free


def intersection(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        reached = None
        for low, high in sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right):
            if reached is not None:
                low = max(low, reached)
            if high > low:
                area += (right - left) * (high - low)
            reached = high if reached is None else max(reached, high)
    return area


def subtract(box, cutter):
    """The parts of box outside cutter, as up to four boxes."""
    if not intersection(box, cutter):
        return [box]
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = max(x0, cutter[0]), max(y0, cutter[1]), min(x1, cutter[2]), min(y1, cutter[3])
    pieces = [(x0, y0, cx0, y1), (cx1, y0, x1, y1), (cx0, y0, cx1, cy0), (cx0, cy1, cx1, y1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


class BoxIndex:
    """Boxes of one layer in square bins, for the boxes that may touch a given one."""

    def __init__(self, boxes, size=10000):
        self.size = size
        self.bins = {}
        for box in boxes:
            for column in range(box[0] // size, box[2] // size + 1):
                for row in range(box[1] // size, box[3] // size + 1):
                    self.bins.setdefault((column, row), []).append(box)

    def near(self, box):
        found = set()
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                found.update(self.bins.get((column, row), ()))
        return found

    def covers(self, box):
        for candidate in self.bins.get((box[0] // self.size, box[1] // self.size), ()):
            if candidate[0] <= box[0] and candidate[1] <= box[1] and candidate[2] >= box[2] and candidate[3] >= box[3]:
                return True
        left = [box]
        for candidate in self.near(box):
            left = [piece for part in left for piece in subtract(part, candidate)]
            if not left:
                return True
        return False


def check_free_regions(level, files, work, sessions):
    """The abstract leaves the database's free regions open, the database holds nothing there, and
    every shape of the database elsewhere lies under a pin or obstruction box of its layer."""
    out = work / "free.out"
    router = [sessions.args.router, "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/check_views_free.tcl")]
    log, state = sessions.run(f"{level}/free", router, {"VIEWS_TOP": level, "VIEWS_ODB": str(files["odb"]),
                              "VIEWS_LEF": str(files["lef"]), "VIEWS_OUT": str(out)}, out).result()
    lines = parse_lines(out)
    if lines is None:
        report(False, f"{level}.lef-free", f"the session stopped without a result ({state}, see {log})")
        return
    problems = log_lines(log, "lef begin", "lef end")
    layers, obstructions, blockages, shapes, masters = {}, [], [], {}, {}
    lef = {}
    origin = None
    named = None
    unit = None
    try:
        for words in lines:
            kind = words[0]
            if kind == "shape":
                shapes.setdefault(words[1], []).append((tuple(int(value) for value in words[2:6]), words[6].replace("_", " ")))
            elif kind == "instance":
                box = tuple(int(value) for value in words[2:6])
                for name in masters[words[1]]:
                    shapes.setdefault(name, []).append((box, f"instance of {words[1]}"))
            elif kind in ("pin", "obs"):
                lef.setdefault(words[1], []).append(tuple(int(value) for value in words[2:6]))
            elif kind == "master":
                masters[words[1]] = words[2:]
            elif kind == "layer":
                layers[words[1]] = tuple(words[2:5])
            elif kind == "obstruction" and words[6:8] == ["block", "routing"]:
                obstructions.append((words[1], tuple(int(value) for value in words[2:6])))
            elif kind == "blockage" and words[5:7] == ["block", "hard"]:
                blockages.append(tuple(int(value) for value in words[1:5]))
            elif kind == "die":
                origin = (int(words[1]), int(words[2]))
            elif kind == "lef":
                named = words[1]
            elif kind == "unit":
                unit = int(words[1])
            elif kind not in ("obstruction", "blockage"):
                raise ValueError(" ".join(words))
    except (ValueError, IndexError, KeyError) as error:
        report(False, f"{level}.lef-free", f"unparsed line in {out}: {error}")
        return
    if named != level or origin is None or not unit:
        report(False, f"{level}.lef-free", f"the abstract holds no {level} (found {named})")
        return
    if problems:
        report(False, f"{level}.lef-free", f"the router warned while reading the abstract: {'; '.join(problems[:3])}")
    lef = {name: [(x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]) for x0, y0, x1, y1 in boxes]
           for name, boxes in lef.items()}

    free = free_regions(layers, obstructions, blockages)
    if not obstructions:
        report(False, f"{level}.lef-free", "the database has no routing blockage, so the keep-out and corridor are not found")
    um = lambda box: ",".join(f"{value / unit:.3f}" for value in box)
    for name in [name for name in layers if name in free]:
        regions = free[name]
        opened = [box for box in lef.get(name, []) if any(intersection(box, region) for region in regions)]
        held = [(box, what) for box, what in shapes.get(name, []) if any(intersection(box, region) for region in regions)]
        area = union_area(regions) / unit ** 2
        details = []
        if opened:
            details.append(f"{len(opened)} abstract boxes reach into it, such as {um(opened[0])}")
        if held:
            details.append(f"{len(held)} shapes of the database lie in it, such as the {held[0][1]} at {um(held[0][0])}")
        report(not details, f"{level}.lef-free.{name}", "; ".join(details) if details
               else f"{len(regions)} boxes, {area:.1f} um2 in all, from the database's blockages, empty in the abstract and the database")

    for name in [name for name in layers if name in shapes]:
        regions = free.get(name, [])
        index = BoxIndex(lef.get(name, []))
        outside = [(box, what) for box, what in shapes[name] if not any(intersection(box, region) for region in regions)]
        bare = [(box, what) for box, what in outside if not index.covers(box)]
        report(not bare, f"{level}.lef-cover.{name}",
               f"{len(bare)} of {len(outside)} shapes outside the free regions lie under no pin or obstruction box, such as the "
               f"{bare[0][1]} at {um(bare[0][0])}" if bare
               else f"{len(outside)} shapes outside the free regions, each under the abstract's pin or obstruction boxes")


def liberty_pins(path):
    """Pin groups of the Liberty's text and their directions, bus members included."""
    text = path.read_text()
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text, re.M):
        direction = re.search(r"direction\s*:\s*(\w+)", text[match.end():match.end() + 400])
        pins[match.group(1)] = direction.group(1) if direction else "none"
    return pins


def derates(path):
    """The SDC's derates that hold for every cell and net, which the timing model leaves out of its delays."""
    found = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if re.fullmatch(r"set_timing_derate(\s+-[a-z_]+)*\s+[\d.]+(\s+-[a-z_]+)*", line):
            found.append(line)
    return found


def write_wrapper(path, netlist, level):
    """A module with the netlist's ports around one instance of the view's cell."""
    text = open(netlist).read()
    match = re.search(rf"\bmodule\s+{re.escape(level)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"check_views.py: no module {level} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([\w$]+)\s*;", match.group(2), re.M)
    names = [name for _, _, name in declarations]
    with open(path, "w") as file:
        file.write(f"module views_wrapper ({', '.join(names)});\n")
        for direction, width, name in declarations:
            file.write(f"  {direction} {width or ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        file.write(f"  {level} u_view (\n    {connections});\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=pathlib.Path, default=pathlib.Path("build/handoff"))
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/views_check"))
    parser.add_argument("--cache", type=pathlib.Path, help="folder of timing sessions' results by their inputs (default WORK/cache)")
    parser.add_argument("--level", action="append", choices=("ire_part", "ire_top"))
    parser.add_argument("--view-sdc", action="append", default=[], help="LEVEL.MODE=PATH, the SDC the mode's Liberty was written from")
    parser.add_argument("--ports", action="append", default=[], help="LEVEL.MODE=PORT:CLOCK ...")
    parser.add_argument("--part-views", type=pathlib.Path, help="the partition views the top was laid out with")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--router", default=os.environ.get("OPENROAD_EXE"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if not args.router or not args.python:
        raise SystemExit("check_views.py: the layout tool (OPENROAD_EXE) and PYTHON_EXE must be named")
    args.view_sdc = {level: pathlib.Path(path) for level, path in (entry.split("=", 1) for entry in args.view_sdc)}
    args.ports = dict(entry.split("=", 1) for entry in args.ports)
    levels = args.level or ["ire_part", "ire_top"]
    for level in levels:
        for mode in MODES:
            if f"{level}.{mode}" not in args.view_sdc or f"{level}.{mode}" not in args.ports:
                raise SystemExit(f"check_views.py: {level}.{mode} needs --view-sdc and --ports")

    args.work.mkdir(parents=True, exist_ok=True)
    args.cache = args.cache or args.work / "cache"
    sessions = Sessions(args.work, args.jobs, args)
    for level in levels:
        check_level(level, args, sessions)
    for level in levels:
        for side in ("late", "early"):
            if (level, side) in largest:
                error, item = largest[level, side]
                print(f"{level}: largest {side} error {error:+.2f} ps ({item})")
    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
