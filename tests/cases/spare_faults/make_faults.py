"""usage: make_faults.py GOOD.def OUT_DIR"""

import os
import re
import sys


def replace_once(text, pattern, replacement):
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        sys.exit(f"make_faults: {pattern} matches {count} times, not once")
    return text


def placement(text, name):
    found = re.search(rf"^\s*- {name} \S+ .*?(\+ PLACED \( -?\d+ -?\d+ \) \S+)", text, re.M)
    if not found:
        sys.exit(f"make_faults: no placed {name}")
    return found.group(1)


def move_pin(text, name, pin):
    text = replace_once(text, rf" ?\( {name} {pin} \)", "")
    nets = text.index("\nNETS ")
    for net in re.finditer(r"^    - (\S+)", text[nets:], re.M):
        if not net.group(1).startswith("spare_"):
            position = nets + net.end()
            return text[:position] + f" ( {name} {pin} )" + text[position:]
    sys.exit("make_faults: no functional net")


def main():
    good, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    text = open(good).read()
    faults = {}

    # one logic spare removed
    name = "spare_update_1_nand_0"
    removed = replace_once(text, rf"^\s*- {name} .*\n", "")
    removed = re.sub(rf" ?\( {name} \S+ \)", "", removed)
    count = int(re.search(r"^COMPONENTS (\d+) ;", removed, re.M).group(1))
    faults["removed_nand.def"] = replace_once(removed, r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;")

    # an update mux placed on a filter mux
    name = "spare_update_1_mux_0"
    target = placement(text, "spare_filter_1_mux_0")
    faults["moved_mux.def"] = replace_once(text, rf"^(\s*- {name} .*?)\+ PLACED \( -?\d+ -?\d+ \) \S+",
                                           rf"\g<1>{target}")

    # an equalizer register moved to the next group east
    name = "spare_equalizer_0_register_0"
    target = placement(text, "spare_equalizer_1_register_0")
    faults["moved_register.def"] = replace_once(text, rf"^(\s*- {name} .*?)\+ PLACED \( -?\d+ -?\d+ \) \S+",
                                                rf"\g<1>{target}")

    # an inverter input on a functional net
    faults["inverter_input.def"] = move_pin(text, "spare_equalizer_2_inv_1", "A")

    # a register's D on a functional net
    faults["register_d.def"] = move_pin(text, "spare_filter_0_register_1", "D")

    for file, faulty in faults.items():
        with open(os.path.join(out, file), "w") as handle:
            handle.write(faulty)


if __name__ == "__main__":
    main()
