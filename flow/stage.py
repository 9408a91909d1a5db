#!/usr/bin/env python3
"""Run a flow stage unless its inputs' content and command are unchanged since its last success.

Usage: stage.py NAME --inputs FILE... --outputs FILE... -- COMMAND...
"""
import hashlib
import os
import subprocess
import sys


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments or len(arguments) < 2:
        sys.exit(__doc__)
    split = arguments.index("--")
    name, options, command = arguments[0], arguments[1:split], arguments[split + 1:]
    inputs, outputs, current = [], [], None
    for option in options:
        if option in ("--inputs", "--outputs"):
            current = inputs if option == "--inputs" else outputs
        elif current is None:
            sys.exit(f"stage: unexpected argument {option}")
        else:
            current.append(option)

    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as f:
            digest.update(hashlib.sha256(f.read()).digest())
    stamp_dir = os.path.join(os.environ.get("BUILD", "build"), "stamps")
    stamp = os.path.join(stamp_dir, name)
    signature = digest.hexdigest()

    if os.path.exists(stamp) and open(stamp).read() == signature and all(map(os.path.exists, outputs)):
        print(f"stage {name}: inputs unchanged, kept")
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {name}: failed with status {result.returncode}")
        return result.returncode
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: outputs missing: {' '.join(missing)}")
        return 1
    os.makedirs(stamp_dir, exist_ok=True)
    with open(stamp, "w") as f:
        f.write(signature)
    return 0


if __name__ == "__main__":
    sys.exit(main())
