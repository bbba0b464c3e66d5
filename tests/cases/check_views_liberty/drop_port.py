#!/usr/bin/env python3
# ===========================================================================
# drop_port.py    Liberty views with one port left out at SS
# ===========================================================================
# drop_port.py VIEWS_DIR OUT_DIR [PORT]: OUT_DIR gets dsic_ss.lib without
# the pin group of PORT (tx_data[3]) and the other corners' views as they are.

import os
import shutil
import sys


def main():
    source, target = sys.argv[1:3]
    port = sys.argv[3] if len(sys.argv) > 3 else "tx_data[3]"
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        if name.endswith(".lib") and name != "dsic_ss.lib":
            shutil.copy(os.path.join(source, name), os.path.join(target, name))
    with open(os.path.join(source, "dsic_ss.lib")) as handle:
        text = handle.read()
    start = text.find(f'pin("{port}")')
    if start < 0:
        print(f"drop_port: no pin {port} in dsic_ss.lib")
        return 1
    depth = 0
    end = text.index("{", start)
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    with open(os.path.join(target, "dsic_ss.lib"), "w") as handle:
        handle.write(text[:start] + text[end + 1:])
    print(f"drop_port: pin {port} left out of dsic_ss.lib")
    return 0


if __name__ == "__main__":
    sys.exit(main())
