# Summary of the antenna deck's report: every gate over a rule, with its worst ratio
# Usage: antenna_report.py REPORT.lyrdb [POINTS_OUT]
# Cumulative metal ratios (Ant.b) up to 220 against the rule's 200 stand, as the
# sign-off command's closing notes for ihp-sg13g2 allow with this copy of the
# deck. Each one is still listed. Every other category has no allowance.
import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_STAND = 220.0
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}

report = ElementTree.parse(sys.argv[1]).getroot()
categories = [c.findtext("name") for c in report.iter("category")]
if "Ant.b_Metal1" not in categories or "Ant.i" not in categories:
    print("FAIL: the report lacks the deck's categories")
    sys.exit(1)

gates = {}
others = []
for item in report.find("items").iter("item"):
    category = item.findtext("category").strip("'")
    values = [v.text or "" for v in item.iter("value")]
    polygon = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), None)
    if polygon is None:
        print(f"FAIL: an item of {category} has no shape: {values}")
        sys.exit(1)
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", polygon.split(":", 1)[1])]
    x = sum(numbers[0::2]) / len(numbers[0::2])
    y = sum(numbers[1::2]) / len(numbers[1::2])
    match = re.fullmatch(r"Ant\.b_(\w+)", category)
    if not match:
        others.append((category, x, y))
        continue
    ratios = dict(re.fullmatch(r"\[#(\w+)\] float: (\S+)", v).groups() for v in values if v.startswith("[#"))
    ratio = float(ratios[CUMULATIVE[match.group(1)]])
    key = (round(x, 3), round(y, 3))
    layer, worst = gates.get(key, (None, 0.0))
    if ratio > worst:
        gates[key] = (match.group(1), ratio)

over = {k: v for k, v in gates.items() if v[1] > METAL_STAND}
standing = {k: v for k, v in gates.items() if v[1] <= METAL_STAND}
print(f"gates over the cumulative metal rule: {len(gates)}, {len(over)} above {METAL_STAND:.0f}, {len(standing)} up to it")
for (x, y), (layer, ratio) in sorted(gates.items(), key=lambda g: -g[1][1]):
    verdict = "over" if ratio > METAL_STAND else "stands"
    print(f"  gate at ({x:.3f}, {y:.3f}) um: {ratio:.0f} on {layer}, {verdict}")
for category, x, y in others:
    print(f"  {category} at ({x:.3f}, {y:.3f}) um")

if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as points:
        for (x, y), (layer, ratio) in over.items():
            points.write(f"{x} {y} {layer} {ratio:.0f}\n")
        for category, x, y in others:
            points.write(f"{x} {y} {category} 0\n")

if over or others:
    print(f"FAIL: {len(over)} gates above {METAL_STAND:.0f} and {len(others)} items of other antenna rules")
    sys.exit(1)
print("PASS")
