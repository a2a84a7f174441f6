#!/usr/bin/env python3
"""Cycle-level reference model of the packet buffer slice at full load."""

import argparse
import random
import sys
from collections import deque

BANKS = 16
GROUPS = 4
PORTS = 4
LANES = 4
ROWS = 256
GROUP_BANKS = BANKS // GROUPS
FIFO_DEPTH = 2
CELL_BITS = 128
PERIOD_NS = 0.888

# Seeded faults, each caught by one of the model's own checks
FAULTS = ("bound", "credit", "lookup", "refill", "replay")


class ModelError(Exception):
    pass


def next_level(level, read, write, fault=None):
    if read and fault != "replay":
        return level + write
    if level > 0:
        return level - 1 + write
    return 0


class Slice:
    def __init__(self, depth, seed, fault=None, rows=ROWS):
        self.depth = depth
        self.fault = fault
        self.random = random.Random(seed)
        self.edge = 0

        # allocator
        self.perm = [self.draw_perm() for _ in range(3)]
        self.ready = [False] * PORTS
        self.accepted = [False] * PORTS
        self.reserved = [None] * GROUPS
        self.reserved_next = [None] * GROUPS
        self.fifo = [deque() for _ in range(BANKS)]
        self.free_ready = [True] * BANKS
        self.occupancy = [0] * BANKS
        self.predicted = [[0, 0] for _ in range(BANKS)]

        # write path, one slot per group
        self.launch = [None] * GROUPS
        self.station = [None] * GROUPS
        self.arrival = [None] * GROUPS

        # read path, one slot per bank
        self.read_input = [None] * BANKS
        self.read_station = [None] * BANKS
        self.read_bank = [None] * BANKS

        # bank tiles
        self.queue = [deque() for _ in range(BANKS)]
        self.sram = [[None] * rows for _ in range(BANKS)]

        # queue manager
        self.free_rows = [deque(range(rows)) for _ in range(BANKS)]
        self.readable = [[] for _ in range(BANKS)]
        self.next_cell = 0
        self.reading = True
        self.floor = 0

        # counters
        self.valid_cycles = 0
        self.stalls = 0
        self.writes = 0
        self.reads = 0
        self.forwards = 0
        self.deferred = 0
        self.deepest = 0

    def draw_perm(self):
        groups = list(range(GROUPS))
        self.random.shuffle(groups)
        return groups

    def stored(self):
        return sum(len(cells) for cells in self.readable)

    def model_level(self, bank):
        return next_level(self.occupancy[bank], self.read_input[bank] is not None,
                          self.launch_writes(bank), self.fault)

    def sure(self, bank, grant_now, grant_next):
        bound = self.model_level(bank) + grant_now + grant_next
        credit = len(self.fifo[bank]) - grant_now - grant_next
        if self.fault == "credit":
            credit += grant_next
        if self.fault == "bound":
            return bound <= self.depth and credit >= 1
        return bound < self.depth and credit >= 1

    def launch_writes(self, bank):
        cell = self.launch[bank // GROUP_BANKS]
        return 1 if cell is not None and cell[0] == bank else 0

    def bank_edge(self, bank, measuring):
        write = self.arrival[bank // GROUP_BANKS]
        if write is not None and write[0] != bank:
            write = None
        queue = self.queue[bank]
        read = self.read_bank[bank]
        if read is not None:
            row, cell = read
            data = self.sram[bank][row]
            matches = [entry_cell for entry_row, entry_cell in queue if entry_row == row]
            if matches and self.fault != "lookup":
                data = matches[-1]
                self.forwards += 1
            if data != cell:
                raise ModelError(f"edge {self.edge}: bank {bank} row {row} read {data}, expected {cell}")
            if write is not None:
                queue.append((write[1], write[2]))
                if measuring:
                    self.deferred += 1
        elif queue:
            row, cell = queue.popleft()
            self.sram[bank][row] = cell
            if write is not None:
                queue.append((write[1], write[2]))
                if measuring:
                    self.deferred += 1
        elif write is not None:
            self.sram[bank][write[1]] = write[2]
        if len(queue) > self.depth:
            raise ModelError(f"edge {self.edge}: bank {bank} deferral queue holds {len(queue)}")
        self.deepest = max(self.deepest, len(queue))

    def choose_reads(self):
        """Up to four reads to distinct banks, each a stored cell at random."""
        chosen = []
        if not self.reading:
            return chosen

        # A write stall leaves a read lane idle too, to hold the working level
        lanes = min(LANES, self.stored() - self.floor)
        weights = [len(cells) for cells in self.readable]
        for _ in range(lanes):
            if sum(weights) == 0:
                break
            bank = self.random.choices(range(BANKS), weights)[0]
            weights[bank] = 0
            cells = self.readable[bank]
            index = self.random.randrange(len(cells))
            cells[index], cells[-1] = cells[-1], cells[index]
            chosen.append((bank, cells.pop()))
        return chosen

    def step(self, valid, measuring):
        """One clock edge; valid is the ingress valid of every port."""
        self.edge += 1

        # grants for the cells accepted at the last edge
        grants = [None] * GROUPS
        grant_now = [0] * BANKS
        for port in range(PORTS):
            if not self.accepted[port]:
                continue
            group = self.perm[0][port]
            bank = self.reserved[group]
            if bank is None:
                raise ModelError(f"edge {self.edge}: port {port} accepted without a reserved bank")
            if not self.fifo[bank]:
                raise ModelError(f"edge {self.edge}: port {port} accepted without a free row in bank {bank}")
            row = self.fifo[bank][0]
            grants[group] = (bank, row, self.next_cell)
            grant_now[bank] = 1
            self.next_cell += 1

        # reservations two cycles ahead, occupancy and refill
        choice = [None] * GROUPS
        level = [0] * BANKS
        refill = [False] * BANKS
        for group in range(GROUPS):
            sure = []
            for bank in range(GROUP_BANKS * group, GROUP_BANKS * (group + 1)):
                grant_next = 1 if self.reserved_next[group] == bank else 0
                if self.sure(bank, grant_now[bank], grant_next):
                    sure.append(bank)
            if sure:
                choice[group] = self.random.choice(sure)
        for bank in range(BANKS):
            level[bank] = self.model_level(bank)
            offered = self.free_ready[bank] and self.fault != "refill"
            refill[bank] = len(self.fifo[bank]) - grant_now[bank] + offered < FIFO_DEPTH

        # SRAM edge
        for bank in range(BANKS):
            self.bank_edge(bank, measuring)

        # reads captured at this edge, from handles returned before it
        reads = self.choose_reads()

        # write pipeline, the handle leaves with the station load
        for group in range(GROUPS):
            self.arrival[group] = self.station[group]
            self.station[group] = self.launch[group]
            self.launch[group] = grants[group]
            if self.station[group] is not None:
                bank, row, cell = self.station[group]
                self.readable[bank].append((row, cell))

        # read pipeline
        for bank in range(BANKS):
            self.read_bank[bank] = self.read_station[bank]
            self.read_station[bank] = self.read_input[bank]
            self.read_input[bank] = None
        for bank, (row, cell) in reads:
            self.read_input[bank] = (row, cell)
            self.free_rows[bank].append(row)
        if measuring:
            self.reads += len(reads)

        # free-row FIFOs, offered by the queue manager whenever it can
        for group in range(GROUPS):
            if grants[group] is not None:
                self.fifo[grants[group][0]].popleft()
        for bank in range(BANKS):
            if self.free_ready[bank] and self.free_rows[bank]:
                if len(self.fifo[bank]) == FIFO_DEPTH:
                    raise ModelError(f"edge {self.edge}: free-row FIFO {bank} overflow")
                self.fifo[bank].append(self.free_rows[bank].popleft())

        # occupancy model against the real queues
        for bank in range(BANKS):
            self.predicted[bank] = [self.predicted[bank][1], self.occupancy[bank]]
            self.occupancy[bank] = level[bank]
            self.free_ready[bank] = refill[bank]
            if self.predicted[bank][0] != len(self.queue[bank]):
                raise ModelError(f"edge {self.edge}: bank {bank} occupancy model "
                                 f"{self.predicted[bank][0]}, queue {len(self.queue[bank])}")

        # ports sample ing_ready at this edge
        for port in range(PORTS):
            self.accepted[port] = valid and self.ready[port]
            if measuring and valid:
                self.valid_cycles += 1
                if self.ready[port]:
                    self.writes += 1
                else:
                    self.stalls += 1

        self.reserved = self.reserved_next
        self.reserved_next = choice
        self.ready = [choice[self.perm[2][port]] is not None for port in range(PORTS)]
        self.perm = [self.perm[1], self.perm[2], self.draw_perm()]


def run(depth, seed, cycles, fill, fault=None, rows=ROWS):
    model = Slice(depth, seed, fault, rows)

    # fill the buffer to its working level, then settle with reads on
    model.reading = False
    while model.stored() < fill:
        model.step(True, False)
    model.reading = True
    model.floor = fill
    for _ in range(1000):
        model.step(True, False)

    for _ in range(cycles):
        model.step(True, True)
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fill", type=int, default=BANKS * ROWS // 2,
                        help="stored cells before reads start")
    parser.add_argument("--rows", type=int, default=ROWS,
                        help="rows per bank; a few rows make row reuse frequent")
    parser.add_argument("--limit", type=float,
                        help="stall limit in ppm, which holds from DEFER_DEPTH 2 up")
    parser.add_argument("--fault", choices=FAULTS, help="build in a fault, to see a check fail")
    args = parser.parse_args()

    print(f"seed {args.seed}, {args.cycles} cycles measured after filling to {args.fill} cells, "
          f"{args.rows} rows per bank" + (f", fault {args.fault}" if args.fault else ""))
    print(f"{'DEFER_DEPTH':>11} {'valid':>9} {'stalled':>8} {'stall ppm':>10} "
          f"{'write Gb/s':>10} {'read Gb/s':>10} {'deferred':>9} {'forwards':>8} {'deepest':>7}")
    failed = False
    for depth in args.depths:
        try:
            model = run(depth, args.seed, args.cycles, args.fill, args.fault, args.rows)
        except ModelError as error:
            print(f"{depth:>11} ERROR {error}")
            failed = True
            continue
        window = args.cycles * PERIOD_NS
        ppm = 1e6 * model.stalls / model.valid_cycles
        print(f"{depth:>11} {model.valid_cycles:>9} {model.stalls:>8} {ppm:>10.1f} "
              f"{model.writes * CELL_BITS / window:>10.1f} {model.reads * CELL_BITS / window:>10.1f} "
              f"{model.deferred:>9} {model.forwards:>8} {model.deepest:>7}")
        if args.limit is not None and depth >= 2 and ppm >= args.limit:
            print(f"{depth:>11} stall rate above the limit of {args.limit:g} ppm")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
