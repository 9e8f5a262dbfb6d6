#!/usr/bin/env python3
"""Reads the runs of the unknown-start check and prints their table and one verdict line."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--suspect', required=True, help='pattern of the loaded flops')
parser.add_argument('run', nargs='+', help='START:VALUE:LOG:STATUS_FILE, START all-unknown or a seed, VALUE none, 0 or 1')
args = parser.parse_args()

PREFIX = 'UNKNOWN_START'


def read_run(log_path, status_path):
    """Outcome of one run: passed, the lane 0 taps, RESULT and MMSE, and a reason."""
    try:
        with open(log_path, errors='replace') as log:
            lines = log.read().splitlines()
        with open(status_path) as status_file:
            status = int(status_file.read().strip())
    except (OSError, ValueError) as error:
        return False, '-', '-', '-', f'no result ({error})'
    taps = result = mmse = '-'
    for line in lines:
        match = re.search(rf'^{PREFIX} lane 0 (taps|RESULT|MMSE) (\S+)', line)
        if match:
            value = match.group(2)
            if match.group(1) == 'taps':
                taps = value
            elif match.group(1) == 'RESULT':
                result = value
            else:
                mmse = value
    bench_pass = [line for line in lines if line.strip() == 'BENCH PASS']
    bench_fail = [line for line in lines if line.startswith('BENCH FAIL')]
    errors = [line for line in lines if line.startswith('ERROR ')]
    if bench_fail or errors:
        first = errors[0] if errors else bench_fail[0]
        return False, taps, result, mmse, re.sub(r'^ERROR [0-9.]+ ns \[\w+\] ', '', first)
    if not bench_pass:
        return False, taps, result, mmse, f'no BENCH PASS, the simulator ended with status {status}'
    if status != 0:
        return False, taps, result, mmse, f'the simulator ended with status {status}'
    if '-' in (taps, result, mmse):
        return False, taps, result, mmse, 'lane 0 taps or results were not seen'
    return True, taps, result, mmse, 'as the model'


runs = []
for spec in args.run:
    start, value, log_path, status_path = spec.split(':')
    runs.append((start, value) + read_run(log_path, status_path))

print(f'{PREFIX} suspect {args.suspect}')
print(f'{"start":<12} {"load":<5} {"lane 0 taps":<12} {"RESULT":<10} {"MMSE":<10} outcome')
for start, value, passed, taps, result, mmse, reason in runs:
    print(f'{start:<12} {value:<5} {taps:<12} {result:<10} {mmse:<10} {"pass" if passed else "FAIL"}: {reason}')

unloaded = [run for run in runs if run[1] == 'none']
loaded = [run for run in runs if run[1] != 'none']
failed = [run for run in loaded if not run[2]]
values = {run[1] for run in loaded}
random_seeds = {run[0] for run in loaded if run[0] != 'all-unknown'}
if not loaded or values != {'0', '1'} or len(random_seeds) < 3:
    print(f'{PREFIX} FAIL: the check needs loads of 0 and 1 from three random starts')
    sys.exit(1)
random_failed = [run for run in runs if run[0] != 'all-unknown' and not run[2]]
if random_failed:
    start, value, passed, taps, result, mmse, reason = random_failed[0]
    print(f'{PREFIX} FAIL: design fault: {len(random_failed)} runs from random starts fail, '
          f'first from seed {start} with the suspect {"not loaded" if value == "none" else "at " + value}: {reason}')
    sys.exit(1)
if failed:
    start, value, passed, taps, result, mmse, reason = failed[0]
    print(f'{PREFIX} FAIL: the suspect does not explain the unknowns: the all-unknown start '
          f'with the suspect at {value} fails: {reason}')
    sys.exit(1)
shown = [run for run in unloaded if run[0] == 'all-unknown' and not run[2]]
if not shown:
    print(f'{PREFIX} PASS: no unknown reaches lane 0 from the all-unknown start, and every one of '
          f'{len(runs) - 1} runs from random starts or with the suspect at 0 or 1 gives the model\'s lane 0 taps and results')
    sys.exit(0)
print(f'{PREFIX} PASS: simulator pessimism: the all-unknown start fails unloaded and every one of '
      f'{len(runs) - 1} runs from random starts or with the suspect at 0 or 1 gives the model\'s lane 0 taps and results')
