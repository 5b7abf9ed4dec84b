#!/usr/bin/env python3
"""Layer capacitance fit of a routed level"""

import argparse
import json
import os
import re
import sys

import numpy as np

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
MIN_NET_LENGTH = 5.0
MIN_LAYER_LENGTH = 20000.0


class Failure(Exception):
    pass


# Read the routed length of each net on each layer from the DEF
def read_def(path):
    nets = {}
    dbu = None
    with open(path) as file:
        lines = iter(file)
        for line in lines:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = int(line.split()[3])
            if line.startswith('NETS '):
                break
        else:
            raise Failure(f'{path}: no NETS section')
        if dbu is None:
            raise Failure(f'{path}: no UNITS DISTANCE MICRONS line ahead of NETS')
        name = None
        ended = False
        for line in lines:
            if line.startswith('END NETS'):
                ended = True
                break
            tokens = line.replace(';', ' ').split()
            if tokens[:1] == ['-']:
                name = tokens[1].replace('\\', '')
                nets[name] = {}
                continue
            index = 0
            while index < len(tokens):
                if tokens[index] not in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
                    index += 1
                    continue
                if name is None:
                    raise Failure(f'{path}: routing ahead of any net: {line.strip()}')
                layer = tokens[index + 1]
                index += 2
                last = None
                while index < len(tokens) and tokens[index] not in ('NEW', '+'):
                    token = tokens[index]
                    if token == '(':
                        end = tokens.index(')', index)
                        if token == '(' and tokens[index - 1] == 'RECT':
                            index = end + 1
                            continue
                        x, y = tokens[index + 1], tokens[index + 2]
                        if last is None:
                            point = (int(x), int(y))
                        else:
                            point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
                            length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                            nets[name][layer] = nets[name].get(layer, 0.0) + length / dbu
                        last = point
                        index = end + 1
                    else:
                        index += 1
        if not ended:
            raise Failure(f'{path}: NETS section without its END')
    return nets


# Read each net's total capacitance in fF from the SPEF
def read_spef(path):
    scale = None
    names = {}
    nets = {}
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                parts = line.split()
                if len(parts) == 2 and re.fullmatch(r'\*\d+', parts[0]):
                    names[parts[0]] = parts[1].replace('\\', '')
                    continue
                if parts:
                    in_map = False
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                units = {'FF': 1.0, 'PF': 1000.0}
                if unit not in units:
                    raise Failure(f'{path}: capacitance unit {unit} not known')
                scale = float(value) * units[unit]
            elif line.startswith('*D_NET'):
                parts = line.split()
                if scale is None:
                    raise Failure(f'{path}: *D_NET ahead of *C_UNIT')
                try:
                    nets[names.get(parts[1], parts[1]).replace('\\', '')] = float(parts[2]) * scale
                except (IndexError, ValueError):
                    raise Failure(f'{path}: a *D_NET line that can\'t be read: {line.strip()}')
    if not nets:
        raise Failure(f'{path}: no *D_NET')
    return nets


# Read the platform's layer values
def read_platform(path):
    values = {}
    text = open(path).read()
    for layer, resistance, capacitance in re.findall(
            r'^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', text, re.M):
        values[layer] = (float(resistance), float(capacitance))
    signal = re.search(r'^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', text, re.M)
    missing = [layer for layer in LAYERS if layer not in values]
    if missing or not signal:
        raise Failure(f'{path}: no platform value for {" ".join(missing) or "set_wire_rc -signal"}')
    return values, (float(signal.group(1)), float(signal.group(2)))


def fit(def_path, spef_path, platform_path):
    lengths = read_def(def_path)
    caps = read_spef(spef_path)
    platform, signal = read_platform(platform_path)
    rows = []
    targets = []
    missing = 0
    for name, by_layer in lengths.items():
        total = sum(by_layer.values())
        if total < MIN_NET_LENGTH:
            continue
        if name not in caps:
            missing += 1
            continue
        rows.append([by_layer.get(layer, 0.0) for layer in LAYERS])
        targets.append(caps[name])
    if missing:
        raise Failure(f'{missing} routed nets of {def_path} have no parasitics in {spef_path}')
    if len(rows) < 100:
        raise Failure(f'only {len(rows)} routed nets of {MIN_NET_LENGTH} um or more; too few to fit')
    matrix = np.array(rows)
    targets = np.array(targets)
    used = [index for index, layer in enumerate(LAYERS) if matrix[:, index].sum() >= MIN_LAYER_LENGTH]
    solution, *_ = np.linalg.lstsq(matrix[:, used], targets, rcond=None)
    fitted = {}
    for index, value in zip(used, solution):
        if value <= 0:
            raise Failure(f'{LAYERS[index]}: fitted capacitance {value:.4f} fF/um is not positive')
        fitted[LAYERS[index]] = value
    platform_caps = np.array([platform[layer][1] for layer in LAYERS])
    ratio = targets.sum() / (matrix @ platform_caps).sum()
    return {
        'nets': len(rows),
        'lengths': {layer: matrix[:, index].sum() for index, layer in enumerate(LAYERS)},
        'fitted': fitted,
        'platform': platform,
        'signal': signal,
        'ratio': ratio,
        'residual': float(np.sqrt(np.mean((matrix[:, used] @ solution - targets) ** 2))),
    }


def write_tcl(result, path, source):
    lines = [
        '# Layer capacitance of this level',
        f'# Generated by scripts/fit_layer_rc.py from {source}; do not edit by hand.',
        f'# Fitted on {result["nets"]} routed nets; residual {result["residual"]:.2f} fF rms. Resistance stays the',
        "# platform's, which the extraction matches on the upper layers.",
    ]
    for layer in LAYERS:
        if layer not in result['fitted']:
            continue
        resistance = result['platform'][layer][0]
        lines.append(f'set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {result["fitted"][layer]:.5E}')
    resistance, capacitance = result['signal']
    lines.append('# Placement estimates scale the platform\'s signal wire by the extracted-to-platform ratio '
                 f'({result["ratio"]:.3f})')
    lines.append(f'set_wire_rc -signal -resistance {resistance:.5E} -capacitance {capacitance * result["ratio"]:.5E}')
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')


def report(result):
    print(f'fit_layer_rc: {result["nets"]} nets, extracted over platform capacitance {result["ratio"]:.3f}, '
          f'residual {result["residual"]:.2f} fF rms')
    for layer in LAYERS:
        platform = result['platform'][layer][1]
        fitted = result['fitted'].get(layer)
        shown = f'{fitted:.4f}' if fitted is not None else '  -   '
        print(f'  {layer}  {result["lengths"][layer]:9.0f} um  fitted {shown} fF/um  platform {platform:.4f} fF/um')


def selftest(platform_path):
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases', 'fit_layer_rc')
    expected = {'no_nets': 'no NETS section', 'spef_missing_net': 'have no parasitics', 'unreadable_dnet':
                "can't be read", 'few_nets': 'too few to fit'}
    failed = 0
    for case, message in expected.items():
        try:
            fit(os.path.join(cases, case + '.def'), os.path.join(cases, case + '.spef'), platform_path)
            print(f'FAIL  {case}: passed, but must fail with "{message}"')
            failed += 1
        except Failure as error:
            if message in str(error):
                print(f'PASS  {case}: {error}')
            else:
                print(f'FAIL  {case}: {error} (expected "{message}")')
                failed += 1
    print(f'fit_layer_rc selftest: {len(expected) - failed} of {len(expected)} cases fail as built')
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description='Fit the routing layers\' capacitance to an extracted layout.')
    parser.add_argument('--def', dest='def_path', help='routed DEF of the level')
    parser.add_argument('--spef', help='extracted parasitics of the same layout')
    parser.add_argument('--platform-rc', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                              'platforms', 'asap7', 'setRC.tcl'))
    parser.add_argument('--out', help='Tcl file to write')
    parser.add_argument('--source', default='a routed layout', help='run named in the file\'s header')
    parser.add_argument('--selftest', action='store_true')
    args = parser.parse_args()
    try:
        if args.selftest:
            return 0 if selftest(args.platform_rc) else 1
        if not (args.def_path and args.spef and args.out):
            parser.error('--def, --spef and --out are needed')
        result = fit(args.def_path, args.spef, args.platform_rc)
        report(result)
        write_tcl(result, args.out, args.source)
        print(f'fit_layer_rc: wrote {args.out}')
        return 0
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f'fit_layer_rc: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
