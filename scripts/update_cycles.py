#!/usr/bin/env python3
"""Update time at the ports, from a value dump of the top-level testbench.

For every START write on the register ring (a frame of four valid bytes,
node 5, byte 1 0x81 for a write of CONTROL, byte 2 with bit 0 set, and an
idle cycle before and after it), the script finds three edges:

  start   the ring_clk edge that samples the frame's closing idle cycle
  tready  the first clk edge after it on which tx_tready and fb_tready rise
  last    the first clk edge after it that takes a beat with coef_tlast
          (coef_tvalid, coef_tready and coef_tlast high)

and counts the clk cycles from start and from tready to last, that is the
rising clk edges after the first edge up to and including the last one.
A value sampled on an edge is the value held before the edge's time step.

Usage: update_cycles.py DUMP.vcd PERIOD_NS [--scope tb_wheatear_dpd]
Prints one line an update and exits 1 if a port is missing from the dump,
if a value line cannot be read, or if no update is found whole.
"""
import argparse
import sys

PORTS = ("clk", "ring_clk", "ring_in_valid", "ring_in_data", "tx_tready", "fb_tready",
         "coef_tvalid", "coef_tready", "coef_tlast")
NODE_ID = 5
WRITE_CONTROL = 0x81


class DumpError(Exception):
    pass


UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(f, scope):
    """Map identifier codes to port names for the variables of scope, and
    give the dump's time unit in ns."""
    path, ids, unit, in_timescale, text = [], {}, None, False, ""
    for line in f:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale" or in_timescale:
            text += " " + line.replace("$timescale", "").replace("$end", "")
            in_timescale = "$end" not in line
            if not in_timescale:
                spec = "".join(text.split())
                digits = spec.rstrip("munpfs")
                if digits not in ("1", "10", "100") or spec[len(digits):] not in UNITS:
                    raise DumpError(f"the dump's time scale cannot be read: {text.strip()}")
                unit = int(digits) * UNITS[spec[len(digits):]]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and path == [scope] and words[4] in PORTS:
            ids.setdefault(words[3], []).append(words[4])
        elif words[0] == "$enddefinitions":
            break
    found = {name for names in ids.values() for name in names}
    missing = [p for p in PORTS if p not in found]
    if missing:
        raise DumpError(f"the dump has no {', '.join(missing)} in scope {scope}")
    if unit is None:
        raise DumpError("the dump has no time scale")
    return ids, unit


def to_int(text):
    """A dumped value as an integer, or None when it holds x or z."""
    try:
        return int(text, 2)
    except ValueError:
        return None


class Finder:
    """Follows the ports edge by edge and collects whole updates."""

    def __init__(self):
        self.ring = []          # (valid, data) sampled on the last six ring_clk edges
        self.open = None        # the update being followed
        self.updates = []

    def ring_edge(self, t, v):
        self.ring.append((v["ring_in_valid"], v["ring_in_data"]))
        self.ring = self.ring[-6:]
        if len(self.ring) < 6:
            return
        valid = [s[0] for s in self.ring]
        data = [s[1] for s in self.ring]
        if valid == [0, 1, 1, 1, 1, 0] and data[1] == NODE_ID and data[2] == WRITE_CONTROL \
                and data[3] is not None and data[3] & 1:
            if self.open is not None and self.open.get("last") is None:
                self.open["superseded"] = True
                self.updates.append(self.open)
            self.open = {"start": t, "edges": 0, "tready": None, "tready_edges": 0, "last": None}

    def clk_edge(self, t, v, after):
        u = self.open
        if u is None or u["last"] is not None:
            return
        u["edges"] += 1
        if u["tready"] is not None:
            u["tready_edges"] += 1
        if v["coef_tvalid"] == 1 and v["coef_tready"] == 1 and v["coef_tlast"] == 1:
            u["last"] = t
            self.updates.append(u)
            return
        if u["tready"] is None and v["tx_tready"] == 0 and v["fb_tready"] == 0 \
                and after["tx_tready"] == 1 and after["fb_tready"] == 1:
            u["tready"] = t


def scan(path, scope):
    finder = Finder()
    with open(path) as f:
        ids, unit = read_header(f, scope)
        cur = {p: None for p in PORTS}
        pending = {}
        now = 0

        def step():
            after = dict(cur)
            after.update(pending)
            if cur["ring_clk"] == 0 and after["ring_clk"] == 1:
                finder.ring_edge(now, cur)
            if cur["clk"] == 0 and after["clk"] == 1:
                finder.clk_edge(now, cur, after)
            cur.update(pending)
            pending.clear()

        for number, line in enumerate(f, 1):
            c = line[:1]
            if c == "#":
                step()
                now = int(line[1:]) * unit
            elif c in "01xzXZ":
                names = ids.get(line[1:].strip())
                if names:
                    for n in names:
                        pending[n] = to_int(c)
            elif c in "bB":
                words = line[1:].split()
                if len(words) != 2:
                    raise DumpError(f"line {number} of the values cannot be read: {line.strip()}")
                names = ids.get(words[1])
                if names:
                    for n in names:
                        pending[n] = to_int(words[0])
            elif c == "$" or line.strip() == "":
                continue
            elif c in "rR":
                continue
            else:
                raise DumpError(f"line {number} of the values cannot be read: {line.strip()}")
        step()
    return finder.updates


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("dump")
    ap.add_argument("period_ns", type=float)
    ap.add_argument("--scope", default="tb_wheatear_dpd")
    args = ap.parse_args(argv)
    try:
        updates = scan(args.dump, args.scope)
    except (DumpError, OSError) as exc:
        print(f"FAIL: {exc}")
        return 1
    whole = [u for u in updates if u.get("last") is not None and u["tready"] is not None]
    print("update  start_ns  cycles_from_start  cycles_from_tready  us_from_start")
    for k, u in enumerate(updates, 1):
        if u.get("last") is None or u["tready"] is None:
            print(f"{k:6d}  {u['start']:.3f}  an update without tready or its last beat")
            continue
        print(f"{k:6d}  {u['start']:.3f}  {u['edges']:17d}  {u['tready_edges']:18d}  "
              f"{u['edges'] * args.period_ns / 1000:13.2f}")
    if not whole:
        print("FAIL: no whole update in the dump")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
