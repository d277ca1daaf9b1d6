#!/usr/bin/env python3
"""Estimate how long a mix of send shapes across the four ports takes, from a start from empty buffers,
before every port gets the link share that its line rate needs.

Fluid estimate, not a simulation of the card. Fetch grants one read a turn round-robin, so while every
port still asks for reads, each takes the host-to-card words left over by the posted descriptors in
proportion to its mean completion length. A port whose share exceeds its need fills its storage (fetch
ring, line buffer and transmit FIFO) and then asks only for what it sends, which frees link share for
the others. The estimate is the time until no port that still asks gets less than it needs. It was used
to pick the mixes that the long cases `long_port_mix*` run; the start lengths that the documents quote
come from those simulations, not from here.

Usage: mix_warmup_estimate.py [--top N] [--storage WORDS]
"""
import argparse
import math

LINK_WORDS = 78.125e6 * (1 - 1 / 5120)  # 64-bit words a second toward the card, less markers
MSS, HEADER = 1460, 54
# Storage of one port in 64-bit words: the 1,024-word fetch ring, the 4,096 32-bit words of the
# transmit FIFO and four 1,514-byte frames in the line buffer
STORAGE = 1024 + 2048 + 4 * math.ceil(1514 / 8)


def shape(fragments, length, alignment):
    """Mean completion words a read, completion and descriptor words a second at line rate."""
    reads = []
    for _ in range(fragments):
        left, address = length, alignment
        while left > 0:
            piece = min(512, left)
            reads.append(math.ceil((address % 8 + piece) / 8) + 2)
            address += piece
            left -= piece
    total = fragments * length
    full, last = divmod(total, MSS)
    wire = full * (MSS + HEADER + 24) + ((max(last + HEADER, 60) + 24) if last else 0)
    sends = 1e9 / 8 / wire
    return {"read": sum(reads) / len(reads), "need": sum(reads) * sends, "descriptor": (6 + fragments) * sends}


def start_length(ports, storage=STORAGE):
    """Seconds until no port that still asks for reads gets less than its need; inf if never."""
    completions = LINK_WORDS - sum(p["descriptor"] for p in ports)
    lead = [0.0] * 4
    full = [False] * 4
    elapsed = 0.0
    while True:
        asking = [i for i in range(4) if not full[i]]
        if not asking:
            return elapsed
        left = completions - sum(ports[i]["need"] for i in range(4) if full[i])
        weight = sum(ports[i]["read"] for i in asking)
        share = {i: left * ports[i]["read"] / weight for i in asking}
        if all(share[i] >= ports[i]["need"] for i in asking):
            return elapsed
        filling = [((storage - lead[i]) / (share[i] - ports[i]["need"]), i) for i in asking if share[i] > ports[i]["need"]]
        if not filling:
            return math.inf
        step, port = min(filling)
        for i in asking:
            if share[i] > ports[i]["need"]:
                lead[i] += (share[i] - ports[i]["need"]) * step
        full[port] = True
        elapsed += step


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--storage", type=float, default=STORAGE)
    args = parser.parse_args()
    shapes = {}
    for fragments in range(1, 17):
        for length in list(range(256, 400, 2)) + [450, 512, 1024, 1324, 2048, 4096]:
            for alignment in (0, 7):
                if fragments * length <= 65536:
                    shapes[(fragments, length, alignment)] = shape(fragments, length, alignment)
    short = [k for k in shapes if k[1] <= 270]
    results = []
    for a in short:
        for b in shapes:
            for mix in ((a, b, b, b), (a, a, b, b), (a, a, a, b)):
                results.append((start_length([shapes[k] for k in mix], args.storage), mix))
    results.sort(reverse=True)
    print(f"storage {args.storage:.0f} words a port, {len(results)} mixes")
    for length, mix in results[: args.top]:
        text = ",".join(f"{f}x{l}{'w' if a == 0 else 's'}" for f, l, a in mix)
        print(f"{length * 1e6:8.1f} us  {text}")


if __name__ == "__main__":
    main()
