#!/usr/bin/env python3
import collections
import os
import shlex
import subprocess
import sys
import threading
import time

CORNERS = {"slow": "SS", "fast": "FF"}
MODE = "func"
PATH_LIMITS = {"setup": 150.0, "hold": 100.0}
LATE = 2.0
EARLY = 0.0


class SpefError(Exception):
    pass


# parasitics files
# Every line is checked against the subset of SPEF that the extractor
# writes, so a damaged file stops the check instead of timing a guess.
def sections(path):
    header = []
    block = None
    lines = None
    state = "header"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if not words:
                    if state == "header":
                        header.append(line)
                    continue
                if words[0] == "*D_NET":
                    if state not in ("header", "end") or len(words) != 3:
                        raise ValueError
                    float(words[2])
                    if state == "header":
                        yield None, header
                    lines = []
                    state = "net"
                elif state == "header":
                    if words[0][0] == "*" and words[0][1:].replace("_", "").isalpha():
                        block = words[0]
                    elif block == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                        pass
                    elif block == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                        pass
                    else:
                        raise ValueError
                    header.append(line)
                    continue
                elif state == "end":
                    raise ValueError
                elif words[0] in ("*CONN", "*CAP", "*RES"):
                    state = words[0][1:].lower()
                elif words[0] == "*END":
                    state = "end"
                elif state == "conn" and words[0] in ("*I", "*P") and len(words) >= 3 and words[2] in ("I", "O", "B"):
                    pass
                elif state == "cap" and len(words) in (3, 4):
                    int(words[0])
                    float(words[-1])
                elif state == "res" and len(words) == 4:
                    int(words[0])
                    float(words[3])
                else:
                    raise ValueError
            except ValueError:
                raise SpefError(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            lines.append(line)
            if state == "end":
                yield lines[0].split()[1], lines
    if state != "end":
        raise SpefError(f"{path}: ends inside a net section or holds none")


def name_map(header):
    names = {}
    inside = False
    for line in header:
        words = line.split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            inside = words[0] == "*NAME_MAP"
        elif inside and len(words) == 2:
            names[words[0]] = words[1]
    return names


def plain(name):
    return name.replace("\\", "")


def coupling_entries(lines, own):
    """(position, own node, other node, pF) of each coupling line of a section"""
    entries = []
    inside = False
    for position, line in enumerate(lines):
        if line.startswith("*"):
            inside = line.startswith("*CAP")
            continue
        words = line.split()
        if inside and len(words) == 4:
            first, second = words[1], words[2]
            if first in own or first.split(":")[0] in own:
                entries.append((position, first, second, float(words[3])))
            elif second in own or second.split(":")[0] in own:
                entries.append((position, second, first, float(words[3])))
            else:
                raise SpefError(f"coupling line on neither side of its net: {line.rstrip()}")
    return entries


def ground_of(lines):
    total = 0.0
    inside = False
    for line in lines:
        if line.startswith("*"):
            inside = line.startswith("*CAP")
            continue
        words = line.split()
        if inside and len(words) == 3:
            total += float(words[2])
    return total


def scaled(lines, factors):
    """a net section with coupling line i scaled by factors[i]"""
    change = 0.0
    out = []
    for position, line in enumerate(lines):
        if position in factors:
            words = line.split()
            value = float(words[3])
            change += (factors[position] - 1.0) * value
            line = f"{words[0]} {words[1]} {words[2]} {value * factors[position]:.6g}\n"
        out.append(line)
    words = out[0].split()
    out[0] = f"*D_NET {words[1]} {float(words[2]) + change:.6g}\n"
    return out


def scale_all(source, target, factor):
    """a whole copy with every coupling capacitance scaled"""
    with open(target, "w") as handle:
        for token, lines in sections(source):
            if token is None:
                handle.writelines(lines)
                continue
            inside = False
            factors = {}
            for position, line in enumerate(lines):
                if line.startswith("*"):
                    inside = line.startswith("*CAP")
                elif inside and len(line.split()) == 4:
                    factors[position] = factor
            handle.writelines(scaled(lines, factors))
            handle.write("\n")


class Coupling:
    """the clock nets' sections of one SPEF file and the owner of every node"""

    def __init__(self, path, victims):
        self.victims = {}
        self.pin_net = {}
        for token, lines in sections(path):
            if token is None:
                self.header = lines
                self.names = name_map(lines)
                continue
            net = plain(self.names.get(token, token))
            own = {token}
            for line in lines:
                if line.startswith(("*I ", "*P ")):
                    pin = line.split()[1]
                    self.pin_net[pin] = net
                    own.add(pin)
            if net in victims:
                self.victims[net] = (lines, own)
        missing = sorted(victims - set(self.victims))
        if missing:
            raise SpefError(f"{path}: {len(missing)} clock nets without a section, first {missing[0]}")

    def owner(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        prefix = node.split(":")[0]
        return plain(self.names.get(prefix, prefix))

    def pairs(self, net):
        lines, own = self.victims[net]
        return [(position, self.owner(other), value) for position, _, other, value in coupling_entries(lines, own)]


# clock nets of the walk, split into the top's and the lane's
def clock_nets(work, corner):
    top, lane, lanes = set(), set(), set()
    with open(f"{work}/clock_nets_{corner}.txt") as handle:
        for line in handle:
            name = plain(line.strip())
            if not name:
                continue
            if "/" in name:
                prefix, local = name.split("/", 1)
                lanes.add(prefix)
                lane.add(local)
            else:
                top.add(name)
    if len(lanes) != 4:
        raise SystemExit(f"clock nets of {len(lanes)} lanes, expected 4")
    return top, lane, sorted(lanes)


def aggressors(work, corner, top_spef, lane_spef):
    top, lane, lanes = clock_nets(work, corner)
    names = set(top) | {f"{prefix}/{net}" for prefix in lanes for net in lane}
    top_coupling = Coupling(top_spef, top)
    for net in top:
        names.update(aggressor for _, aggressor, _ in top_coupling.pairs(net))
    lane_coupling = Coupling(lane_spef, lane)
    for net in lane:
        for _, aggressor, _ in lane_coupling.pairs(net):
            names.update(f"{prefix}/{aggressor}" for prefix in lanes)
    with open(f"{work}/window_nets_{corner}.txt", "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(names))
    print(f"aggressors: {len(top)} top and {len(lane)} lane clock nets, {len(names)} nets to window")


# switching windows, as written by the session: low, high and transition
# time of the rise and the fall, or "unknown" for a net without a driver
def read_windows(path):
    period = None
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "#":
                period = float(words[words.index("period") + 1])
            elif words[1] == "unknown":
                found[words[0]] = None
            else:
                edges = {}
                for edge, start in (("rise", 1), ("fall", 4)):
                    if words[start] != "-":
                        edges[edge] = tuple(float(value) for value in words[start:start + 3])
                found[words[0]] = edges
    if period is None:
        raise SystemExit(f"{path}: no period")
    return period, found


def joined_windows(early, late):
    windows = {}
    for net in early.keys() | late.keys():
        first, second = early.get(net), late.get(net)
        if first is None or second is None:
            windows[net] = None
            continue
        edges = {}
        for edge in ("rise", "fall"):
            if edge in first and edge in second:
                edges[edge] = (min(first[edge][0], second[edge][0]), max(first[edge][1], second[edge][1]),
                               max(first[edge][2], second[edge][2]))
            elif edge in first or edge in second:
                edges[edge] = first.get(edge) or second.get(edge)
        windows[net] = edges
    return windows


def overlaps(victim, aggressor, period):
    low, high = victim[0] - victim[2], victim[1] + victim[2]
    other_low, other_high = aggressor[0] - aggressor[2], aggressor[1] + aggressor[2]
    return any(other_low + shift * period <= high and other_high + shift * period >= low for shift in range(-3, 4))


def switches(windows, period, victim, aggressor, edge):
    """can the aggressor make this transition while the victim rises"""
    own = windows.get(victim)
    if not own or "rise" not in own:
        raise SystemExit(f"clock net {victim} has no rise window")
    other = windows.get(aggressor)
    if other is None:
        return True
    return edge in other and overlaps(own["rise"], other[edge], period)


def windowed(work, corner, top_spef, lane_spef):
    top, lane, lanes = clock_nets(work, corner)
    period, early = read_windows(f"{work}/windows_early_{corner}.txt")
    _, late = read_windows(f"{work}/windows_late_{corner}.txt")
    with open(f"{work}/window_nets_{corner}.txt") as handle:
        listed = {line.strip() for line in handle if line.strip()}
    if listed - early.keys() or listed - late.keys():
        raise SystemExit(f"{len(listed - early.keys())} early and {len(listed - late.keys())} late windows missing")
    windows = joined_windows(early, late)
    summary = open(f"{work}/coupling_{corner}.txt", "w")
    for level, path, victims, prefixes in (("top", top_spef, top, [""]), ("lane", lane_spef, lane, [f"{p}/" for p in lanes])):
        coupling = Coupling(path, victims)
        copies = {"late": [], "early": []}
        totals = collections.Counter()
        for net in sorted(victims):
            lines, own = coupling.victims[net]
            late_factors, early_factors = {}, {}
            totals["ground"] += ground_of(lines)
            # one lane SPEF is read into every lane, so a pair counts where it
            # is active in any of them
            for position, aggressor, value in coupling.pairs(net):
                falls = any(switches(windows, period, p + net, p + aggressor, "fall") for p in prefixes)
                rises = any(switches(windows, period, p + net, p + aggressor, "rise") for p in prefixes)
                totals["coupling"] += value
                if falls:
                    late_factors[position] = LATE
                    totals["late"] += value
                if rises:
                    early_factors[position] = EARLY
                    totals["early"] += value
            copies["late"].append(scaled(lines, late_factors))
            copies["early"].append(scaled(lines, early_factors))
        for name, nets in copies.items():
            with open(f"{work}/{level}_{name}_{corner}.spef", "w") as handle:
                handle.writelines(coupling.header)
                for lines in nets:
                    handle.writelines(lines)
                    handle.write("\n")
        wire = totals["ground"] + totals["coupling"]
        summary.write(f"coupling {level} {len(victims)} {wire * 1e3:.1f} {totals['coupling'] * 1e3:.1f} "
                      f"{totals['late'] * 1e3:.1f} {totals['early'] * 1e3:.1f}\n")
    summary.close()
    print(f"windowed copies of {len(top)} top and {len(lane)} lane clock nets written to {work}")


# clock tree of a phase: pin, parent, early and late rise arrival, and taps
def read_tree(path):
    parent, early, late, taps = {}, {}, {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "tap":
                taps[words[1]] = float(words[2])
                continue
            pin, up, low, high = words
            parent[pin] = up
            if low != "-":
                early[pin], late[pin] = float(low), float(high)
    return parent, early, late, taps


def read_paths(path):
    worst, paths = {}, collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            kind, check, slack, start, end = line.split()
            if kind == "worst":
                worst[check] = (float(slack), start, end)
            else:
                paths[check].append((float(slack), start, end))
    return worst, paths


def bound(work, corner):
    parent, nominal_early, nominal_late, taps = read_tree(f"{work}/tree_nominal_{corner}.txt")
    _, _, late, late_taps = read_tree(f"{work}/tree_late_{corner}.txt")
    _, early, _, early_taps = read_tree(f"{work}/tree_early_{corner}.txt")
    worst, paths = read_paths(f"{work}/paths_{corner}.txt")
    # a shift is never credited, so a net that the scaled copy makes faster
    # on the late side (or slower on the early side) counts as unchanged
    late_shift = {pin: max(0.0, late[pin] - nominal_late[pin]) for pin in nominal_late}
    early_shift = {pin: max(0.0, nominal_early[pin] - early[pin]) for pin in nominal_early}

    children = collections.Counter(parent.values())
    clock_pins = {}
    for pin in parent:
        if "/" in pin and not children[pin]:
            clock_pins.setdefault(pin.rsplit("/", 1)[0], pin)

    def clock_pin(point, start):
        if point.startswith("port:"):
            return None
        if start and point in parent:
            return point
        instance = point.rsplit("/", 1)[0]
        if f"{instance}/CLK" in parent:
            return f"{instance}/CLK"
        if instance not in clock_pins:
            raise SystemExit(f"{point}: no clock pin of its instance in the tree")
        return clock_pins[instance]

    def chain(pin):
        found = []
        while pin != "-":
            found.append(pin)
            pin = parent[pin]
        return found

    result = {"taps": taps, "late_taps": late_taps, "early_taps": early_taps, "worst": worst,
              "late_max": max(late_shift.values()), "early_max": max(early_shift.values())}
    for check, limit in PATH_LIMITS.items():
        rows = []
        for slack, start, end in paths[check]:
            launch, capture = clock_pin(start, True), clock_pin(end, False)
            if check == "setup":
                loss = (late_shift[launch] if launch else 0.0) + (early_shift[capture] if capture else 0.0)
            else:
                common = None
                if launch and capture:
                    above = set(chain(launch))
                    common = next(pin for pin in chain(capture) if pin in above)
                loss = 0.0
                if launch:
                    loss += max(0.0, early_shift[launch] - (early_shift[common] if common else 0.0))
                if capture:
                    loss += max(0.0, late_shift[capture] - (late_shift[common] if common else 0.0))
            rows.append((slack - loss, slack, loss, start, end))
        rows.sort()
        result[check] = {"rows": rows, "beyond": limit - result["late_max"] - result["early_max"], "limit": limit}
    return result


# sta sessions, both corners at once
def run_session(corner, work, environment, command, outcome):
    started = time.time()
    log = f"{work}/session_{corner}.log"
    with open(log, "w") as handle:
        status = subprocess.call(command, env=dict(environment, CORNER=corner), stdout=handle, stderr=subprocess.STDOUT)
    outcome[corner] = (status, time.time() - started, log)


def report(reports, work, inputs, outcome, results, failures, elapsed):
    path = f"{reports}/clock_crosstalk_{MODE}.txt"
    lines = [f"clock crosstalk bound, pce_top, mode {MODE}",
             f"netlists: {inputs['TOP_NETLIST']}, {inputs['LANE_NETLIST']}",
             f"parasitics: top {inputs['TOP_SPEF']}, lanes {inputs['LANE_SPEF']}",
             f"scaled copies and session data: {work}",
             "clock-net coupling counted 2 (late) or 0 (early) where the aggressor can switch during the clock's",
             "rise at the victim, windows from every coupling at 0 (earliest) and at 2 (latest) widened by the",
             "transition, shifts taken at the launch and capture clock pins, no credit for the common path on setup",
             ""]
    for corner in CORNERS:
        if corner in outcome:
            status, seconds, log = outcome[corner]
            lines.append(f"session {corner}: exit {status}, {seconds:.0f} s, log {log}")
    for corner, result in results.items():
        lines.append("")
        lines.append(f"corner {corner} ({CORNERS[corner]})")
        summary = f"{work}/coupling_{corner}.txt"
        if os.path.exists(summary):
            for line in open(summary):
                _, level, nets, wire, coupled, late, early = line.split()
                lines.append(f"  {level} clock nets: {nets}, wire {wire} fF, coupling {coupled} fF "
                             f"({float(coupled) / float(wire) * 100:.0f}%), can switch against the edge {late} fF, "
                             f"with it {early} fF")
        lines.append(f"  largest tree shift: late {result['late_max']:.1f} ps, early {result['early_max']:.1f} ps")
        for lane in sorted(result["taps"]):
            lines.append(f"  tap {lane}: nominal {result['taps'][lane]:.1f}, late {result['late_taps'][lane]:.1f}, "
                         f"early {result['early_taps'][lane]:.1f} ps")
        for check in PATH_LIMITS:
            found = result[check]
            slack, start, end = result["worst"][check]
            lines.append(f"  {check} nominal: {slack:+.1f} ps {start} -> {end}")
            if found["rows"]:
                low, slack, loss, start, end = found["rows"][0]
                lines.append(f"  {check} bound: {low:+.1f} = {slack:+.1f} - {loss:.1f} ps {start} -> {end}")
                lines.append(f"  {check}: {len(found['rows'])} endpoints within {found['limit']:.0f} ps, "
                             f"{sum(1 for row in found['rows'] if row[0] < 0)} negative under the bound, "
                             f"largest loss {max(row[2] for row in found['rows']):.1f} ps")
            else:
                lines.append(f"  {check}: no endpoint within {found['limit']:.0f} ps")
            lines.append(f"  {check}: endpoints beyond {found['limit']:.0f} ps keep at least {found['beyond']:.1f} ps")

    rule = "======  =================  ===========  ==========="
    if results:
        lines += ["", rule, "corner  figure             nominal, ps  bound, ps", rule]
    for corner, result in results.items():
        spread = max(result["taps"].values()) - min(result["taps"].values())
        spread_bound = max(result["late_taps"].values()) - min(result["early_taps"].values())
        lines.append(f"{CORNERS[corner]:6}  {'tap spread':17}  {spread:11.1f}  {spread_bound:11.1f}")
        for check in PATH_LIMITS:
            rows = result[check]["rows"]
            nominal = result["worst"][check][0]
            if rows:
                lines.append(f"{CORNERS[corner]:6}  {'worst ' + check:17}  {nominal:+11.1f}  {rows[0][0]:+11.1f}")
            else:
                beyond = f">{result[check]['beyond']:+.1f}"
                lines.append(f"{CORNERS[corner]:6}  {'worst ' + check:17}  {nominal:+11.1f}  {beyond:>11}")
    if results:
        lines.append(rule)
    lines.append("")
    for failure in failures:
        lines.append(f"fail: {failure}")
    lines.append(f"run time {elapsed:.0f} s")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"clock_crosstalk_{MODE}: {verdict}")
    text = "\n".join(lines) + "\n"
    os.makedirs(reports, exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    print(f"report {path}")
    return verdict


def main():
    started = time.time()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    reports = os.environ.get("REPORTS") or "build/pce_top/reports"
    work = f"{reports}/clock_crosstalk"
    inputs = {
        "TOP_NETLIST": os.environ.get("TOP_NETLIST") or "build/pce_top/14_final.v",
        "TOP_SPEF": os.environ.get("TOP_SPEF") or "build/pce_top/pce_top.spef",
        "LANE_NETLIST": os.environ.get("LANE_NETLIST") or "build/pce_lane/14_final.v",
        "LANE_SPEF": os.environ.get("LANE_SPEF") or "build/pce_lane/pce_lane.spef",
    }
    outcome, results, failures = {}, {}, []
    try:
        missing = [path for path in inputs.values() if not os.access(path, os.R_OK)]
        if missing:
            raise SystemExit(f"missing input {', '.join(missing)}")
        os.makedirs(work, exist_ok=True)
        for name in os.listdir(work):
            os.remove(f"{work}/{name}")

        # every coupling doubled, for the latest switching windows
        scale_all(inputs["TOP_SPEF"], f"{work}/top_all2.spef", LATE)
        scale_all(inputs["LANE_SPEF"], f"{work}/lane_all2.spef", LATE)

        environment = dict(os.environ, LEVEL="pce_top", SIGNOFF_MODE=MODE, REPORTS=reports, CROSSTALK_WORK=work, **inputs)
        command = shlex.split(os.environ.get("STA") or "sta -no_init -no_splash -threads 1 -exit")
        command.append("scripts/clock_crosstalk.tcl")
        threads = [threading.Thread(target=run_session, args=(corner, work, environment, command, outcome))
                   for corner in CORNERS]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        for corner in CORNERS:
            status, _, log = outcome[corner]
            verdict = f"{reports}/clock_crosstalk_{MODE}_{corner}.txt"
            passed = os.path.exists(verdict) and f"clock_crosstalk_{MODE}_{corner}: PASS" in open(verdict).read()
            if status or not passed:
                with open(log) as handle:
                    errors = [line.strip() for line in handle if line.startswith(("Error", "fail:"))]
                failures.append(f"session {corner} failed (exit {status}){': ' + errors[-1] if errors else ''}, log {log}")
                continue
            results[corner] = bound(work, corner)
    except (Exception, SystemExit) as error:
        failures.append(f"{type(error).__name__}: {error}" if not isinstance(error, SystemExit) else str(error))

    for corner, result in results.items():
        for check in PATH_LIMITS:
            rows = result[check]["rows"]
            if rows and rows[0][0] < 0:
                failures.append(f"{CORNERS[corner]} {check} bound {rows[0][0]:+.1f} ps, {rows[0][3]} -> {rows[0][4]}")
            if result[check]["beyond"] < 0:
                failures.append(f"{CORNERS[corner]} {check}: the loss can exceed the {result[check]['limit']:.0f} ps "
                                f"window of dumped endpoints")
    verdict = report(reports, work, inputs, outcome, results, failures, time.time() - started)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] in ("aggressors", "windowed"):
        try:
            {"aggressors": aggressors, "windowed": windowed}[sys.argv[1]](*sys.argv[2:])
        except SpefError as error:
            raise SystemExit(str(error))
    elif len(sys.argv) == 1:
        sys.exit(main())
    else:
        raise SystemExit("usage: clock_crosstalk.py, or clock_crosstalk.py aggressors|windowed WORK CORNER TOP_SPEF LANE_SPEF")
