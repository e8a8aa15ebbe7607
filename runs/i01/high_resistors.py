import sys

# count of Metal1 resistors above each limit in PSM SPICE netlists
limits = [10.0, 50.0, 100.0, 300.0]
for spice in sys.argv[1:]:
    counts = [0] * len(limits)
    total = 0
    worst = (0.0, "")
    with open(spice) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            name, a, b, value = line.split()
            if "_Metal1_" not in a or "_Metal1_" not in b:
                continue
            total += 1
            ohms = float(value[2:])
            for i, limit in enumerate(limits):
                if ohms > limit:
                    counts[i] += 1
            if ohms > worst[0]:
                worst = (ohms, f"{a} {b}")
    above = ", ".join(f"{count} over {limit:g} ohm" for count, limit in zip(counts, limits))
    print(f"{spice}: {total} Metal1 resistors, {above}, largest {worst[0]:.1f} ohm ({worst[1]})")
