import csv
import sys

# largest per-pin voltage difference between two check outputs, common pins only
def read(path):
    with open(path) as handle:
        return {(row["Instance"], row["Terminal"]): float(row["Voltage"]) for row in csv.DictReader(handle)}


first, second = read(sys.argv[1]), read(sys.argv[2])
common = first.keys() & second.keys()
worst = max(common, key=lambda key: abs(first[key] - second[key]))
print(f"{len(common)} common pins, largest difference {abs(first[worst] - second[worst]) * 1e3:.3f} mV at {worst[0]}/{worst[1]}")
