import csv
import sys

# largest per-pin voltage difference between two check outputs, shared pins only
def read(path):
    with open(path) as handle:
        return {(row["Instance"], row["Terminal"]): float(row["Voltage"]) for row in csv.DictReader(handle)}


first, second = read(sys.argv[1]), read(sys.argv[2])
shared = first.keys() & second.keys()
worst = max(shared, key=lambda key: abs(first[key] - second[key]))
print(f"{len(shared)} shared pins, largest difference {abs(first[worst] - second[worst]) * 1e3:.3f} mV at {worst[0]}/{worst[1]}")
