# ============================================================================
# dump_engine.py  Layer engine reference dump for one frame
# ============================================================================

import argparse
import os
import sys

import numpy as np

from model.channel import channel_buffer, channel_llrs, encode, information_bits, restore_channel
from model.engine import Engine, unsat_list
from model.schedule import schedule_layers, steady_gaps


def word_hex(row):
    value = 0
    for lane, p in enumerate(row):
        value |= (int(p) & 0xFF) << (8 * lane)
    return f"{value:032x}"


def write_posteriors(path, post):
    with open(path, "w") as handle:
        for row in post:
            handle.write(word_hex(row) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Layer engine reference dump")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--ebno", type=float, required=True, help="Eb/N0 in dB")
    parser.add_argument("--iters", type=int, required=True, help="decoding iterations, 0 for none")
    parser.add_argument("--early-stop", action="store_true")
    parser.add_argument("--syndrome", action="store_true", help="syndrome pass after the run")
    parser.add_argument("--per-iteration", action="store_true", help="also write post_iter_N.hex")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)
    if not 0 <= arguments.iters <= 63:
        parser.error("--iters must be 0 to 63")
    os.makedirs(arguments.out, exist_ok=True)

    # Frame and load
    rng = np.random.default_rng(arguments.seed)
    u = information_bits(rng)
    llrs = channel_llrs(encode(u), arguments.ebno, rng)
    chbuf = channel_buffer(llrs)
    layers = schedule_layers()
    engine = Engine(1, layers)
    engine.post[0] = restore_channel(chbuf)
    with open(os.path.join(arguments.out, "channel.hex"), "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in chbuf)
    write_posteriors(os.path.join(arguments.out, "post_init.hex"), engine.post[0])

    # Decoding run
    trace = []
    done, proven = np.zeros(1, dtype=int), np.zeros(1, dtype=bool)
    if arguments.iters:
        done, proven = engine.run(arguments.iters, fresh=True, early_stop=arguments.early_stop, trace=trace)
    write_posteriors(os.path.join(arguments.out, "post_final.hex"), engine.post[0])
    if arguments.per_iteration:
        for number, (post, clean) in enumerate(trace, start=1):
            write_posteriors(os.path.join(arguments.out, f"post_iter_{number}.hex"), post[0])

    # Result
    lines = [
        f"seed             {arguments.seed}",
        f"ebno             {arguments.ebno}",
        f"iterations       {int(done[0])}",
        f"proven           {int(proven[0])}",
        f"iteration_cycles {sum(steady_gaps(layers))}",
    ]
    if arguments.syndrome:
        count, checks = unsat_list(engine.syndrome()[0])
        lines.append(f"unsat_count      {count}")
        lines.append(f"unsat_entries    {len(checks)}")
        for k, (position, lane) in enumerate(checks):
            lines.append(f"unsat {k:2d} layer {position:2d} lane {lane:2d}")
    with open(os.path.join(arguments.out, "result.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
