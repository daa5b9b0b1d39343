"""Renders the nets that a metal-only ECO changed on its final layout, for runs/.

Usage: $PYTHON_EXE scripts/eco_nets_png.py START_DEF FINAL_DEF PNG [WIDTH]

A net is changed where its DEF entry (pins and wiring) differs from the start's, or is new. The picture keeps the
macros and the spare cells that the changed nets reach, and draws the wires of the changed nets alone.
"""
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_png  # noqa: E402


def section_entries(path, section):
    """Each entry of a DEF section ('- NAME ... ;'), by name, as its lines."""
    entries = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(section + " "):
                inside = True
                continue
            if text.startswith("END " + section):
                break
            if not inside:
                continue
            if text.startswith("- "):
                current = text.split()[1]
                entries[current] = [line]
            elif current:
                entries[current].append(line)
            if text.endswith(";"):
                current = None
    return entries


def main():
    start, final, png = sys.argv[1], sys.argv[2], sys.argv[3]
    width = sys.argv[4] if len(sys.argv) > 4 else "1000"
    before = section_entries(start, "NETS")
    after = section_entries(final, "NETS")
    changed = [name for name, lines in after.items() if before.get(name) != lines]
    if not changed:
        sys.exit("eco_nets_png: FAIL no changed net")
    # Components: the macros, and the spare cells that the changed nets reach.
    reached = set()
    for name in changed:
        for line in after[name]:
            for part in line.split("(")[1:]:
                fields = part.split()
                if fields and fields[0].startswith("spare_"):
                    reached.add(fields[0])
    components = []
    for name, lines in section_entries(final, "COMPONENTS").items():
        if lines[0].split()[2].startswith("RM_") or name in reached:
            components.extend(lines)
    kept = []
    section = None
    with open(final) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                kept.append(f"COMPONENTS {len(components)} ;\n")
                kept.extend(components)
                continue
            if text.startswith("END COMPONENTS"):
                section = None
            if text.startswith("SPECIALNETS "):
                section = "special"
                continue
            if text.startswith("END SPECIALNETS"):
                section = None
                continue
            if text.startswith("NETS "):
                section = "nets"
                kept.append(f"NETS {len(changed)} ;\n")
                for name in changed:
                    kept.extend(after[name])
                continue
            if text.startswith("END NETS"):
                section = None
            if section:
                continue
            kept.append(line)
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
        handle.writelines(kept)
        reduced = handle.name
    print(f"eco_nets_png: {len(changed)} changed nets")
    sys.argv = ["layout_png.py", reduced, png, width]
    layout_png.main()
    os.unlink(reduced)


if __name__ == "__main__":
    main()
