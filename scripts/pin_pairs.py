import argparse
import re
import sys

from def_file import Def


def partner_of(name):
    if name == "stream_out_credit":
        return "stream_in_credit"
    if name.startswith("stream_out_"):
        return "stream_in_" + name[len("stream_out_"):]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    args = parser.parse_args()
    try:
        layout = Def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"pin_pairs: FAIL cannot read the top's DEF: {error}")
        return 1

    west, _, east, _ = layout.die
    east_pins = sorted(name for name in layout.pins if name.startswith("stream_out_"))
    west_pins = sorted(name for name in layout.pins if name.startswith("stream_in_"))
    faults = []
    if len(east_pins) != 258 or len(west_pins) != 258:
        faults.append(f"{len(west_pins)} stream_in_ and {len(east_pins)} stream_out_ pins, not 258 each")
    matched = 0
    for name in east_pins:
        partner = partner_of(name)
        if partner not in layout.pins:
            faults.append(f"{name} has no partner {partner}")
            continue
        east_shapes = layout.pins[name]["shapes"]
        west_shapes = layout.pins[partner]["shapes"]
        if len(east_shapes) != 1 or len(west_shapes) != 1:
            faults.append(f"{name} has {len(east_shapes)} shapes and {partner} {len(west_shapes)}, not one each")
            continue
        east_layer, east_x0, east_y0, east_x1, east_y1 = east_shapes[0]
        west_layer, west_x0, west_y0, west_x1, west_y1 = west_shapes[0]
        wrong = []
        if abs(east_x1 - east) > 1e-6:
            wrong.append(f"{name} does not reach the east edge ({east_x1:.3f} um, edge {east:.3f})")
        if abs(west_x0 - west) > 1e-6:
            wrong.append(f"{partner} does not reach the west edge ({west_x0:.3f} um, edge {west:.3f})")
        if east_layer != west_layer:
            wrong.append(f"{name} on {east_layer}, {partner} on {west_layer}")
        if abs(east_y0 - west_y0) > 1e-6:
            wrong.append(f"{name} at y {east_y0:.3f} um, {partner} at {west_y0:.3f}")
        if abs((east_y1 - east_y0) - (west_y1 - west_y0)) > 1e-6:
            wrong.append(f"{name} is {east_y1 - east_y0:.3f} um wide, {partner} {west_y1 - west_y0:.3f}")
        if abs((east_x1 - east_x0) - (west_x1 - west_x0)) > 1e-6:
            wrong.append(f"{name} reaches {east_x1 - east_x0:.3f} um in, {partner} {west_x1 - west_x0:.3f}")
        if wrong:
            faults += wrong
        else:
            matched += 1
    for name in west_pins:
        if not any(partner_of(east_name) == name for east_name in east_pins):
            faults.append(f"{name} has no east partner")

    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print(f"and {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"pin_pairs: {verdict} {matched} of {len(east_pins)} east pins match their west partner, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
