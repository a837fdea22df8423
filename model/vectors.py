#!/usr/bin/env python3
"""Write the test vectors of every case in tests/cases/."""

import argparse
import importlib.util
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from haarlem_ce_model import HaarlemCE, ScenarioError, encode_estimates, latency_for  # noqa: E402
from scenario import Scenario  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / 'tests' / 'cases'
CASES = ('workload', 'sizes', 'patterns', 'miso_siso', 'reset_clk', 'reset_apb',
         'coef_apb', 'header', 'errors', 'frame', 'shift', 'back_to_back')


def rtl_taps():
    top = ROOT / 'rtl' / 'haarlem_ce.sv'
    if top.exists():
        found = re.search(r'parameter\s+(?:int\s+)?TAPS\s*=\s*(\d+)', top.read_text())
        if found:
            return int(found.group(1))
    return 8


def load_case(name):
    spec = importlib.util.spec_from_file_location(f'case_{name}', CASE_DIR / f'{name}.py')
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_expectations(name, ops):
    for op in ops:
        if op.check_slverr is not None and op.check_slverr != op.expect_slverr:
            raise ScenarioError(f'{name}: op at {op.cycle} to {op.addr:#05x} gives slverr={op.expect_slverr}')
        if op.expect is None:
            continue
        if op.mask & op.expect_mask != op.expect_mask:
            raise ScenarioError(f'{name}: read at {op.cycle} of {op.addr:#05x} cannot be checked '
                                f'(mask {op.mask:#x})')
        if (op.data ^ op.expect) & op.expect_mask:
            raise ScenarioError(f'{name}: read at {op.cycle} of {op.addr:#05x} gives {op.data:#x}, '
                                f'case expects {op.expect:#x}')


def build(name, taps, check=True):
    case = load_case(name)
    sc = Scenario(name, case.SEED, taps, **getattr(case, 'OPTIONS', {}))
    case.build(sc)
    bus, ops = sc.finish()
    model = HaarlemCE(taps)
    lines = model.run(bus, ops)
    if check:
        check_expectations(name, ops)
    return sc, bus, ops, lines, model


def write_case(out, name, taps):
    sc, bus, ops, lines, model = build(name, taps)
    latency = latency_for(taps)
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)

    words = bus.words()
    with open(folder / 'bus.hex', 'w') as f:
        f.write('\n'.join(f'{int(w):016x}' for w in words))
        f.write('\n')
    est = encode_estimates(lines)
    with open(folder / 'est.hex', 'w') as f:
        f.writelines(f'{w:025x}\n' for w in est)
    with open(folder / 'ops.hex', 'w') as f:
        f.writelines(f'{op.encode():032x}\n' for op in ops)

    last_due = int(lines['cycle'][-1]) + latency if len(est) else 0
    last_op = max([op.hi for op in ops] + [0])
    end_cycle = max(len(words), last_due + 1, last_op) + 200
    measure = 0xFFFFFFFF if sc.measure_cycle is None else sc.measure_cycle
    meta = (len(words), len(est), len(ops), latency, measure, end_cycle)
    with open(folder / 'meta.hex', 'w') as f:
        f.writelines(f'{v:08x}\n' for v in meta)
    errors = sum(1 for kind in model.events if kind[2] == 'error')
    return dict(cycles=len(words), est=len(est), ops=len(ops), end=end_cycle,
                symbols=len(model.symbols), errors=errors, measure=sc.measure_cycle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=str(ROOT / 'build' / 'vectors'))
    parser.add_argument('--case', action='append', choices=CASES)
    args = parser.parse_args()

    taps = rtl_taps()
    out = Path(args.out)
    total = 0
    started = time.time()
    print(f'TAPS {taps}, LATENCY {latency_for(taps)}')
    for name in args.case or CASES:
        t0 = time.time()
        info = write_case(out, name, taps)
        total += info['cycles']
        print(f'{name:13s} cycles {info["cycles"]:7d}  estimates {info["est"]:7d}  ops {info["ops"]:4d}  '
              f'symbols {info["symbols"]:3d}  errors {info["errors"]:2d}  {time.time() - t0:5.1f} s')
    print(f'total cycles {total}, {time.time() - started:.1f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
