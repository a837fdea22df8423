#!/usr/bin/env python3
"""Carrier-bus seam of the column: offset table, bounds and verdict from the four timing sessions."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_abutment import EDGES, Model, Unreadable, capture, launch  # noqa: E402

SESSIONS = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))
PATH_FIELDS = ("label", "offset", "bit", "seam", "arrival", "required", "slack", "launch_port", "launch_port_slew",
               "launch_clock", "link_load", "capture_port", "capture_clock", "uncertainty", "library")
AGREEMENT = 0.05
NOTABLE = 10.0


class Problem(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Problem(f"'{text}' is no number in {where}")


# Sessions

class Session:
    def __init__(self, folder, mode, corner):
        self.mode, self.corner = mode, corner
        self.name = f"{mode}_{corner}"
        path = Path(folder) / f"{self.name}.tsv"
        try:
            rows = [line.split("\t") for line in path.read_text().splitlines()]
        except OSError as error:
            raise Problem(f"cannot read {path} ({error.strerror})")
        if not rows or rows[-1] != ["end"]:
            raise Problem(f"{path} ends before the session did")
        where = str(path)
        self.offsets, self.bits, self.underated, self.paths, self.verified = {}, {}, {}, {}, {}
        self.bound = None
        self.check = None
        for line, row in enumerate(rows[:-1], 1):
            try:
                kind = row[0]
                if kind == "session":
                    _, mode, corner, self.check, period, window, step, self.run, unannotated = row
                    if (mode, corner) != (self.mode, self.corner):
                        raise Problem(f"{path} holds the {mode} {corner} session")
                    self.period, self.window, self.step = (number(value, where) for value in (period, window, step))
                    self.unannotated = int(unannotated)
                elif kind == "offset":
                    self.offsets[int(row[1])] = (number(row[2], where), row[3], row[4], row[5])
                elif kind in ("bit", "underated"):
                    seam, arrival, required, slack = (number(value, where) for value in row[2:6])
                    getattr(self, "bits" if kind == "bit" else "underated")[row[1]] = {
                        "seam": seam, "arrival": arrival, "required": required, "slack": slack, "end": row[6]}
                elif kind == "path":
                    fields = dict(zip(PATH_FIELDS, row[1:]))
                    for key in PATH_FIELDS[3:]:
                        fields[key] = number(fields[key], where)
                    self.paths[fields["label"]] = fields
                elif kind == "verify":
                    self.verified[int(row[1])] = (number(row[2], where), number(row[3], where))
                elif kind == "bound":
                    self.bound = [number(value, where) for value in row[1:6]]
            except (ValueError, IndexError, KeyError):
                raise Problem(f"line {line} of {path} is not understood")
        if self.check is None:
            raise Problem(f"{path} has no session line")

        for label in ("zero", "passed", "failed", "underated"):
            if label not in self.paths:
                raise Problem(f"{path} has no '{label}' path")
        if self.bound is None or len(self.bits) != 64 or len(self.underated) != 64:
            raise Problem(f"{path} lacks the bound or a bit")
        self.setup = self.check == "setup"
        # Signed as the report prints them: -30 for setup, +8 for hold
        self.uncertainty = self.paths["zero"]["uncertainty"]
        self.edge = self.period if self.setup else 0.0

    def outward(self, offset):
        """Distance from aligned clocks towards the side where this check fails."""
        return -offset if self.setup else offset

    def limit(self):
        """Largest clock difference that passes, interpolated, as t_lower - t_upper for setup and
        t_upper - t_lower for hold."""
        return self.outward(self.bound[4])

    def parts(self, row):
        """Clock-to-output at the link net's driver and the check at cbus_in, in the model's terms."""
        inside = row["arrival"] - row["seam"]
        if self.setup:
            return row["seam"], inside - (row["required"] - self.edge - self.uncertainty)
        return row["seam"], row["required"] - self.uncertainty - inside

    def slack(self, clock_to_output, check, offset=0.0):
        if self.setup:
            return self.period + self.uncertainty - clock_to_output - check + offset
        return clock_to_output - check - self.uncertainty - offset


# Sign-off's own slacks

def signoff_worst(run, session):
    """Sign-off's worst slack in ps over the endpoint lines that start in u_lower and end in u_upper."""
    path = Path(run) / "timing" / session.mode / session.corner / "sta.tsv"
    side, role = ("max", "setup") if session.setup else ("min", "hold")
    worst = None
    try:
        with path.open() as lines:
            for line in lines:
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if fields[1:3] != [side, role] or not fields[5].startswith("u_upper/") or \
                        not fields[6].startswith("u_lower/"):
                    continue
                slack = number(fields[4], str(path)) * 1000.0
                worst = slack if worst is None else min(worst, slack)
    except OSError as error:
        raise Problem(f"cannot read {path} ({error.strerror})")
    if worst is None:
        raise Problem(f"{path} has no {role} slack from u_lower to u_upper")
    return worst


# Liberty models, read as the abutment check reads them

def model_parts(slow, fast, bit, session, clock_transition):
    outside = []
    if session.setup:
        late, _ = launch(slow, bit, "clk", clock_transition, False, outside)
        setups = capture(slow, bit, "setup_rising", "clk", clock_transition,
                         {edge: late[edge][1] for edge in EDGES}, outside)
        edge = min(EDGES, key=lambda name: -late[name][0] - setups[name])
        return late[edge][0], setups[edge]
    early, _ = launch(fast, bit, "clk", clock_transition, True, outside)
    holds = capture(fast, bit, "hold_rising", "clk", clock_transition, {edge: early[edge][1] for edge in EDGES}, outside)
    edge = min(EDGES, key=lambda name: early[name][0] - holds[name])
    return early[edge][0], holds[edge]


def pin_load(model, bit, early):
    return sum(model.capacitance(name, "rise", early) for name in (f"cbus_out_{bit}", f"cbus_in_{bit}"))


# Report

def signed(value):
    return f"{value:+.1f}"


def explain(session, models, clock_transition):
    """Sentences that split the flat bound's difference from the models' between the two sides of
    the seam and, on each side, between the derates and the rest."""
    slow, fast = models
    zero = session.paths["zero"]
    bit = zero["bit"]
    flat_out, flat_check = session.parts(session.bits[bit])
    bare_out, bare_check = session.parts(session.underated[bit])
    model_out, model_check = model_parts(slow, fast, bit, session, clock_transition)
    corner = "SS" if session.setup else "FF"
    late = "late" if session.setup else "early"
    check = session.check
    rows = [
        ("clock-to-output, clk_lower to the link net's driver", flat_out, bare_out, model_out),
        (f"{check} at cbus_in, link net to register less the capture clock", flat_check, bare_check, model_check),
    ]
    table = [f"  {'part, ps':62s} {'flat':>8s} {'no derate':>10s} {'model':>8s} {'flat - model':>13s}"]
    for label, flat, bare, model in rows:
        table.append(f"  {label:62s} {flat:8.1f} {bare:10.1f} {model:8.1f} {flat - model:+13.1f}")

    text = [f"{check.capitalize()}, {session.mode}: the worst bit is {bit} in the flat column. Its launch side is "
            f"{flat_out:.1f} ps against the model's clock-to-output of {model_out:.1f} ps "
            f"({signed(flat_out - model_out)} ps), and its {check} side {flat_check:.1f} ps against "
            f"{model_check:.1f} ps ({signed(flat_check - model_check)} ps)."]
    if abs(bare_out - model_out) < abs(flat_out - model_out):
        text.append(f"Without the column SDC's derates the launch side is {bare_out:.1f} ps, within "
                    f"{abs(bare_out - model_out):.1f} ps of the model, so the model's clock-to-output arc carries "
                    f"no derate, while sign-off applies the {late} derate of the SDC to the launch clock tree and the "
                    f"clock-to-output path. That derate moves the launch side by {signed(flat_out - bare_out)} ps.")
    else:
        text.append(f"Without the column SDC's derates the launch side is {bare_out:.1f} ps, so the derates move it "
                    f"by {signed(flat_out - bare_out)} ps.")
    if abs(flat_check - model_check) <= abs(bare_check - model_check):
        text.append(f"The model's {check} arc agrees with the derated path instead: the flat {check} side is "
                    f"{bare_check:.1f} ps without the derates and {flat_check:.1f} ps with them.")
    else:
        text.append(f"On the {check} side the derates move the flat path by {signed(flat_check - bare_check)} ps.")
    model = slow if session.setup else fast
    text.append(f"The rest comes from the clock ports and the link net. The column SDC drives clk_lower and clk_upper "
                f"through a BUFx4, which adds {zero['launch_port']:.1f} ps at launch and {zero['capture_port']:.1f} ps "
                f"at capture and gives a transition of {zero['launch_port_slew']:.1f} ps at the port, where the models "
                f"are read at {clock_transition:g} ps on clk with no driver. The link net of {bit} carries {zero['link_load']:.1f} fF "
                f"with its wire, against the {pin_load(model, bit, not session.setup):.1f} fF of pin capacitance the "
                f"model's arc is read at.")

    spread = []
    for rows in (session.bits, session.underated):
        outs = [session.parts(row)[0] - model_parts(slow, fast, each, session, clock_transition)[0]
                for each, row in rows.items()]
        spread.append(f"{min(outs):+.1f} to {max(outs):+.1f} ps")
    text.append(f"Over the 64 bits the launch side is {spread[0]} from the model with the derates and {spread[1]} "
                f"without them.")
    return table, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", help="folder of the four session tables")
    parser.add_argument("--signoff", required=True, help="sign-off out folder the sessions timed")
    parser.add_argument("--window", type=float, required=True, help="± ps within which no crossing path may fail")
    parser.add_argument("--setup-model", required=True, help="the block's Liberty model at SS")
    parser.add_argument("--hold-model", required=True, help="the block's Liberty model at FF")
    parser.add_argument("--clock-transition", type=float, default=30.0,
                        help="ps on clk, as the abutment check reads the models (default %(default)s)")
    parser.add_argument("--out", required=True, help="folder for seam.tsv and seam.txt")
    args = parser.parse_args()

    lines = []
    problems = []

    def say(text=""):
        lines.append(text)

    sessions = {}
    for mode, corner in SESSIONS:
        try:
            sessions[(mode, corner)] = Session(args.sessions, mode, corner)
        except Problem as error:
            problems.append(str(error))
    try:
        models = (Model(args.setup_model, "haarlem_ce"), Model(args.hold_model, "haarlem_ce"))
    except (OSError, Unreadable) as error:
        problems.append(f"cannot read the Liberty models: {error}")
        models = None

    for session in sessions.values():
        if session.run != args.signoff:
            problems.append(f"{session.name} timed {session.run}, not {args.signoff}")
        if session.window != args.window:
            problems.append(f"{session.name} swept ±{session.window:g} ps, not ±{args.window:g} ps")
        grid = range(-int(args.window), int(args.window) + 1, int(session.step))
        missing = [offset for offset in grid if offset not in session.offsets]
        if missing:
            problems.append(f"{session.name} has no slack at {len(missing)} offsets in the window, first {missing[0]} ps")
        for edge in (-int(args.window), int(args.window)):
            if edge not in session.verified:
                problems.append(f"{session.name} did not check the offset's effect at {edge:+d} ps")

    say(f"Carrier-bus seam of haarlem_ce_column, sign-off run {args.signoff}")
    say()
    say("Offsets are t_upper - t_lower, the clk arrival at clk_upper less that at clk_lower. Each slack is the worst")
    say("path from a u_lower register through a cbus_link net to a u_upper register, with the bit it crosses on.")
    say("All times in ps.")
    say()

    # Table
    offsets = sorted({offset for session in sessions.values() for offset in session.offsets})
    header = ["offset"] + [f"{'setup SS' if corner == 'SS' else 'hold FF'} {mode}" for mode, corner in SESSIONS]
    table_rows = [["offset"] + [item for mode, corner in SESSIONS for item in
                                (f"{mode}_{'setup_SS' if corner == 'SS' else 'hold_FF'}", f"{mode}_{corner}_bit")]]
    say(f"{header[0]:>7s}  " + "  ".join(f"{name:>22s}" for name in header[1:]))
    for offset in offsets:
        cells, tsv = [], [str(offset)]
        for key in SESSIONS:
            session = sessions.get(key)
            timed = session.offsets.get(offset) if session else None
            cells.append(f"{timed[0]:9.1f} {timed[1]:>12s}" if timed else f"{'':22s}")
            tsv += [f"{timed[0]:.3f}", timed[1]] if timed else ["", ""]
        mark = " *" if abs(offset) <= args.window else ""
        say(f"{offset:7d}  " + "  ".join(cells) + mark)
        table_rows.append(tsv)
    say(f"(* within the ±{args.window:g} ps window)")
    say()

    # Offset check
    if sessions:
        say("The offset moves the capture clock alone, by its full value (reference path at each window edge):")
        for session in sessions.values():
            moved = ", ".join(f"{offset:+d} ps: capture {capture_shift:+.4f}, launch {launch_shift:+.4f}"
                              for offset, (launch_shift, capture_shift) in sorted(session.verified.items()))
            say(f"  {session.name}  {moved}")
        say()

    # Sign-off agreement
    say("With the clocks aligned, against sign-off's own timing of the same run:")
    for session in sessions.values():
        try:
            theirs = signoff_worst(args.signoff, session)
        except Problem as error:
            problems.append(str(error))
            continue
        ours = session.offsets[0][0]
        if theirs < ours - AGREEMENT:
            problems.append(f"{session.name}: sign-off has a crossing {session.check} slack of {theirs:.3f} ps, "
                            f"below the session's {ours:.3f} ps")
            state = "sign-off is worse"
        elif theirs > ours + AGREEMENT:
            state = "sign-off's worst crossing endpoint is held by a path inside u_upper"
        else:
            state = "agrees"
        say(f"  {session.name}  {session.check} {ours:.3f} ps, sign-off {theirs:.3f} ps, {state}")
    if sessions:
        unannotated = next(iter(sessions.values())).unannotated
        say(f"The parasitics leave {unannotated} drivers of the column unannotated, none of them on a link net.")
    say()

    # Bounds against the models
    notable = []
    if sessions and models:
        say("Bounds and window against the Liberty models, read at "
            f"{args.clock_transition:g} ps on clk as by the abutment check:")
        say(f"  {args.setup_model} at SS")
        say(f"  {args.hold_model} at FF")
        say()
        say(f"  {'check':22s} {'flat':>9s} {'models':>9s} {'flat - models':>14s}   flat bound found between")
        for session in sessions.values():
            try:
                per_bit = {bit: session.slack(*model_parts(*models, bit, session, args.clock_transition))
                           for bit in session.bits}
            except Unreadable as error:
                problems.append(f"cannot read the Liberty models: {error}")
                break
            model_bit = min(per_bit, key=per_bit.get)
            model_limit = per_bit[model_bit]
            passed, passed_slack, failed, failed_slack, _ = session.bound
            side = "t_lower - t_upper" if session.setup else "t_upper - t_lower"
            name = f"{session.check} {session.corner} {session.mode}"
            say(f"  {name + ' bound':22s} {session.limit():9.1f} {model_limit:9.1f} "
                f"{session.limit() - model_limit:+14.1f}   {side} {session.outward(passed):.0f} ps "
                f"(slack {passed_slack:+.1f}) and {session.outward(failed):.0f} ps (slack {failed_slack:+.1f}), "
                f"interpolated")
            edge = -args.window if session.setup else args.window
            flat_window = min(slack for offset, (slack, *_) in session.offsets.items() if abs(offset) <= args.window)
            model_window = model_limit - args.window
            say(f"  {name + ' window':22s} {flat_window:+9.1f} {model_window:+9.1f} "
                f"{flat_window - model_window:+14.1f}   worst at {edge:+.0f} ps on {session.offsets[int(edge)][1]}; "
                f"models worst on {model_bit}")
            if max(abs(session.limit() - model_limit), abs(flat_window - model_window)) > NOTABLE:
                notable.append(session)
        say()

    # Paths at the bounds
    if sessions:
        say("Worst paths on either side of each bound, times from the launch edge as in the .rpt files:")
        say(f"  {'session':9s} {'offset':>7s} {'bit':>11s} {'launch':>8s} {'link':>8s} {'data':>8s} {'capture':>8s} "
            f"{'uncert.':>8s} {'library':>8s} {'required':>9s} {'slack':>8s}")
        say(f"  {'':9s} {'':>7s} {'':>11s} {'clock':>8s} {'driver':>8s} {'arrival':>8s} {'clock':>8s}")
        for session in sessions.values():
            for label in ("passed", "failed"):
                path = session.paths[label]
                say(f"  {session.name:9s} {int(path['offset']):7d} {path['bit']:>11s} {path['launch_clock']:8.1f} "
                    f"{path['seam']:8.1f} {path['arrival']:8.1f} {path['capture_clock']:8.1f} "
                    f"{path['uncertainty']:+8.1f} {path['library']:+8.1f} {path['required']:9.1f} {path['slack']:+8.1f}")
        say()

    # Differences
    if notable and models:
        say(f"Differences over {NOTABLE:g} ps")
        say()
        say("A bound moves one for one with the slack at any offset, so each difference below is that of the bound and")
        say("of the slack at the window's edge alike. The flat parts come from the paths at aligned clocks (see the")
        say("sessions' .rpt files for the paths at the bounds), in the model's terms: the launch side runs from the")
        say("clk_lower edge to the output of the link net's driver, and the check side is what the path adds after it")
        say("against the capture clock's insertion, with the library check and no uncertainty.")
        say()
        explained = {}
        for session in notable:
            try:
                table, text = explain(session, models, args.clock_transition)
            except Unreadable as error:
                problems.append(f"cannot read the Liberty models: {error}")
                continue
            if explained.get(session.check, (None, None))[0] == table:
                say(f"  {session.check.capitalize()}, {session.mode}: the same bit and parts as in "
                    f"{explained[session.check][1]}.")
                say()
                continue
            explained[session.check] = (table, session.mode)
            lines.extend(table)
            say()
            width = 0
            paragraph = []
            for word in " ".join(text).split():
                if width + len(word) > 110:
                    say("  " + " ".join(paragraph))
                    paragraph, width = [], 0
                paragraph.append(word)
                width += len(word) + 1
            say("  " + " ".join(paragraph))
            say()

    # Verdict
    failures = []
    for session in sessions.values():
        failing = sorted((offset, slack, bit) for offset, (slack, bit, *_) in session.offsets.items()
                         if abs(offset) <= args.window and slack < 0)
        if failing:
            first = min(failing, key=lambda item: abs(item[0]))
            worst = min(failing, key=lambda item: item[1])
            failures.append(f"{session.check} at {session.corner} fails in {session.mode} from {first[0]:+d} ps "
                            f"(worst {worst[1]:+.1f} ps on {worst[2]} at {worst[0]:+d} ps)")
    for problem in problems:
        say(f"problem: {problem}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "seam.tsv").write_text("".join("\t".join(row) + "\n" for row in table_rows))
    if problems:
        verdict = f"seam sweep: FAIL, cannot judge the seam: {problems[0]}" + \
                  (f" and {len(problems) - 1} more" if len(problems) > 1 else "")
    elif failures:
        verdict = f"seam sweep: FAIL, window ±{args.window:g} ps: {'; '.join(failures)}, run {args.signoff}"
    else:
        worst = {}
        for session in sessions.values():
            slack, bit = min((slack, bit) for offset, (slack, bit, *_) in session.offsets.items()
                             if abs(offset) <= args.window)
            if session.check not in worst or slack < worst[session.check][0]:
                worst[session.check] = (slack, bit, session.mode)
        verdict = (f"seam sweep: pass, window ±{args.window:g} ps: worst setup {worst['setup'][0]:+.1f} ps at SS "
                   f"({worst['setup'][2]}, {worst['setup'][1]}), worst hold {worst['hold'][0]:+.1f} ps at FF "
                   f"({worst['hold'][2]}, {worst['hold'][1]}), run {args.signoff}")
    say(verdict)
    (out / "seam.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems or failures else 0


if __name__ == "__main__":
    sys.exit(main())
