import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("estimate", type=Path, help="slack at each bank input on the global-route estimate")
parser.add_argument("extracted", type=Path, help="slack at each bank input on the extraction of the routed database")
parser.add_argument("--worst", type=int, default=10, help="paths to list, worst on the extraction first")
parser.add_argument("--limit", type=float, default=0.05, help="ns between the two that the worst paths may differ by")
parser.add_argument("--pending", type=Path, default=Path("signoff/pending"), help="rows of open items")
parser.add_argument("--key", default="bank_correlation", help="this check's key in the pending file")
arguments = parser.parse_args()


def read(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"bank_correlation: {path}:{number}: cannot read '{line}'\nFAIL")
        slacks[words[0]] = float(words[1])
    if not slacks:
        sys.exit(f"bank_correlation: {path} holds no pin\nFAIL")
    return slacks


estimate = read(arguments.estimate)
extracted = read(arguments.extracted)
if set(estimate) != set(extracted):
    missing = sorted(set(estimate) ^ set(extracted))
    sys.exit(f"bank_correlation: {len(missing)} pins are timed in one database only, for example {missing[:3]}\nFAIL")

# WORST PATHS
rows = sorted(extracted, key=lambda pin: extracted[pin])[:arguments.worst]
print(f"{'bank input':50s} {'estimate':>9s} {'extracted':>9s} {'difference':>10s}")
for pin in rows:
    print(f"{pin:50s} {estimate[pin]:9.3f} {extracted[pin]:9.3f} {extracted[pin] - estimate[pin]:+10.3f}")
worst = max(abs(extracted[pin] - estimate[pin]) for pin in rows)
differences = [extracted[pin] - estimate[pin] for pin in extracted]
print(f"all {len(differences)} bank inputs: difference {min(differences):+.3f} to {max(differences):+.3f} ns, "
      f"mean {sum(differences) / len(differences):+.3f} ns")
pending = {}
if arguments.pending.is_file():
    for line in arguments.pending.read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and not line.startswith("#"):
            pending[words[0]] = words[1].strip()
verdict = "PASS" if worst <= arguments.limit else "PENDING" if arguments.key in pending else "FAIL"
print(f"bank_correlation: the {len(rows)} worst bank paths differ by up to {worst:.3f} ns, limit {arguments.limit:.3f} ns: {verdict}")
if verdict == "PENDING":
    print(f"  pending in {arguments.pending}: {arguments.key} {pending[arguments.key]}")
elif verdict == "PASS" and arguments.key in pending:
    print(f"  met, but {arguments.key} is still in {arguments.pending}; the row can be removed")
sys.exit(1 if verdict == "FAIL" else 0)
