#!/usr/bin/env python3
# Field band schedule check

import argparse
import collections
import multiprocessing
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

RING_POINTS = 512
ROW_FRAME = 4
SPLIT_LATENCY = 3


def read_latencies(path):
    text = open(path).read()
    values = {}
    for name in ("LANE_LAT", "EST_LAT"):
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)" % name, text)
        if not match:
            sys.exit("cannot find %s in %s" % (name, path))
        values[name] = int(match.group(1))
    return values["LANE_LAT"], values["EST_LAT"]


def frame_length(lanes):
    return 8 if lanes == 1 else 4


def pass_lag(lanes, lane_latency):
    frame = frame_length(lanes)
    lag = 2
    while lag * frame < lane_latency + frame:
        lag += 2
    return lag


class Failures:
    def __init__(self, label):
        self.label = label
        self.messages = []

    def add(self, message):
        if len(self.messages) < 5:
            self.messages.append("%s: %s" % (self.label, message))
        else:
            self.messages.append(None)

    def __bool__(self):
        return bool(self.messages)


class Stripe:
    """Clock-level timing of one stripe: input, row store, estimator, ring and the pass frames."""

    def __init__(self, width, grid_h, lanes, passes, lane_latency, est_latency, brk=None):
        self.width = width
        self.grid_w = width // 2
        self.grid_h = grid_h
        self.pairs = self.grid_w // 2
        self.lanes = lanes
        self.passes = passes
        self.lane_latency = lane_latency
        self.est_latency = est_latency
        self.frame = frame_length(lanes)
        self.lag = pass_lag(lanes, lane_latency) - (2 if brk == "lag" else 0)
        self.brk = brk
        self.points = self.grid_w * grid_h
        self.fail = Failures("W=%d Hg=%d LANES=%d passes=%d" % (width, grid_h, lanes, passes))

        self.append_write = {}
        self.est_read = {}
        self.ring_write = {}
        self.ring_ready = {}
        self.frame_time = []
        self.input_slip = 0
        self.last_append = -ROW_FRAME

    # Frames

    def frame_count(self):
        count = 0
        frame = 0
        while True:
            busy = frame < self.points
            for k in range(1, self.passes + 1):
                index = frame - k * (self.grid_w + self.lag)
                if -self.grid_w <= index < self.points:
                    busy = True
            if not busy and frame >= self.points:
                return count
            count += 1
            frame += 1

    def issue_frames(self, last):
        while len(self.frame_time) <= last:
            frame = len(self.frame_time)
            time = self.frame_time[-1] + self.frame if self.frame_time else 0
            if frame < self.points:
                word = frame - frame % 2
                if word not in self.ring_ready:
                    raise RuntimeError("frame %d needs ring word %d before it is scheduled" % (frame, word))
                time = max(time, self.ring_ready[word])
            self.frame_time.append(time)

    def room_time(self, row):
        need = (row + 1) * self.grid_w - RING_POINTS
        if need <= 0:
            return 0
        frame = max(0, need - 2)
        frame += frame % 2
        self.issue_frames(frame)
        return self.frame_time[frame] + 1

    # Input, row store and estimator

    def append_row(self, row):
        for q in range(self.pairs):
            if row < self.grid_h:
                arrival = (2 * row + 1) * self.width + 4 * q + 3 + self.input_slip
                ready = arrival + SPLIT_LATENCY
            else:
                ready = self.append_write[(row - 1, q)] + 1
            start = ready
            if row - 1 >= 5 and row - 1 <= self.grid_h + 4:
                start = max(start, self.est_read[(row - 1, q)] + 1)
            start = max(start, self.last_append + ROW_FRAME)
            start += (-start) % ROW_FRAME
            self.last_append = start
            natural = ready + (-ready) % ROW_FRAME
            if row < self.grid_h and start > natural:
                self.input_slip += start - natural
            self.append_write[(row, q)] = start + 2

    def estimate_row(self, y, last_step):
        state = y + 5
        time = max(last_step + 2, self.room_time(y))
        steps = [0] + list(range(1, self.grid_w)) + [self.grid_w - 1] * 5
        emitted = {}
        for index, column in enumerate(steps):
            if index > 0:
                time += 2
            reads = index == 0 or (index < self.grid_w and column % 2 == 0)
            if reads:
                time = max(time, self.append_write[(state, column // 2)] + 1)
                time += 1 - time % 2
                self.est_read[(state, column // 2)] = time
            centre = index - 5
            if centre >= 0:
                emitted[centre] = time + self.est_latency
        for q in range(self.pairs):
            base = y * self.grid_w + 2 * q
            write = emitted[2 * q + 1] + 1
            self.ring_write[base] = write

            # Allow one clock of write queueing behind a ring read
            self.ring_ready[base] = write + 2
        return time

    def run_front(self):
        last_step = -2
        for row in range(self.grid_h + 5):
            self.append_row(row)
            if row >= 5:
                last_step = self.estimate_row(row - 5, last_step)
        self.issue_frames(self.frame_count() - 1)

    # Pass schedule

    def phases(self, k):
        first = 0 if k % 2 == 1 else 2
        if self.brk == "clash" and k % 2 == 0:
            first = 1
        if self.brk == "order":
            return first + 1, first, first
        return first, first + 1, first + 1

    def slot_of_pass(self, k):
        return (k - 1) // self.lanes

    def run_passes(self):
        fail = self.fail
        macro_use = collections.defaultdict(list)
        lane_use = set()
        fifo_events = collections.defaultdict(list)
        buffer_events = []
        read_time = {}
        issues = []
        outputs = []
        pops = {}

        count = self.frame_count()
        expected = self.points + self.passes * (self.grid_w + self.lag) if self.passes else self.points
        if count != expected:
            fail.add("stripe runs %d frames, formula gives %d" % (count, expected))

        for frame in range(count):
            start = self.frame_time[frame]

            # Pop the ring into pass 1 or the output
            if frame < self.points:
                if frame % 2 == 0:
                    macro_use[(4, start)].append("ring read")
                if self.passes:
                    fifo_events[1].append((start + 1, 1, (0, frame)))
                else:
                    outputs.append((start + 1, frame))

            for k in range(1, self.passes + 1):
                index = frame - k * (self.grid_w + self.lag)
                if not -self.grid_w <= index < self.points:
                    continue
                y, x = divmod(index, self.grid_w)
                q = x // 2
                macro = (k - 1) // 2
                north_phase, centre_phase, write_phase = self.phases(k)
                base = 128 * ((k - 1) % 2)

                # Pop the south neighbour
                if y + 1 < self.grid_h:
                    fifo_events[k].append((start, 0, (k - 1, index + self.grid_w)))
                    pops[(k, index + self.grid_w)] = start

                if x % 2 == 0:
                    # Read the next pair's centre and north words
                    next_q, next_y = (q + 1, y) if q + 1 < self.pairs else (0, y + 1)
                    if 0 <= next_y < self.grid_h:
                        clock = start + centre_phase
                        address = base + 64 * (next_y % 2) + next_q
                        macro_use[(macro, clock)].append("pass %d centre read" % k)
                        buffer_events.append((clock, 0, k, address, (next_y, next_q), "centre"))
                        read_time[(k, "centre", next_y, next_q)] = clock
                    if 1 <= next_y < self.grid_h:
                        clock = start + north_phase
                        address = base + 64 * ((next_y - 1) % 2) + next_q
                        macro_use[(macro, clock)].append("pass %d north read" % k)
                        buffer_events.append((clock, 0, k, address, (next_y - 1, next_q), "north"))
                        read_time[(k, "north", next_y - 1, next_q)] = clock
                elif y + 1 < self.grid_h:
                    # Write the south word once both points are popped
                    clock = start + write_phase
                    address = base + 64 * ((y + 1) % 2) + q
                    macro_use[(macro, clock)].append("pass %d south write" % k)
                    buffer_events.append((clock, 1, k, address, (y + 1, q), "write"))
                    for column in (2 * q, 2 * q + 1):
                        popped = pops.get((k, (y + 1) * self.grid_w + column))
                        if popped is None or popped >= clock:
                            fail.add("pass %d writes line %d pair %d at %d before its points are popped"
                                     % (k, y + 1, q, clock))

                if y < 0:
                    continue

                # Issue the update to the lane
                lane = (k - 1) % self.lanes
                issue = start + self.slot_of_pass(k)
                if (lane, issue) in lane_use:
                    fail.add("lane %d takes two updates at clock %d" % (lane, issue))
                lane_use.add((lane, issue))
                issues.append((k, y, x, issue))
                result = issue + self.lane_latency
                if k < self.passes:
                    fifo_events[k + 1].append((result, 1, (k, index)))
                else:
                    outputs.append((result, index))

        # Check that no macro sees two accesses in one clock
        for (macro, clock), users in macro_use.items():
            if len(users) > 1:
                fail.add("u_band%d accessed %d times at clock %d: %s" % (macro, len(users), clock, ", ".join(users)))

        # Replay the line buffers in time order
        contents = {}
        write_clock = {}
        for clock, order, k, address, tag, kind in sorted(buffer_events):
            if kind == "write":
                contents[(k, address)] = tag
                write_clock[(k, address)] = clock
            else:
                seen = contents.get((k, address))
                if seen != tag:
                    fail.add("pass %d %s read at %d returns line/pair %s, needs %s" % (k, kind, clock, seen, tag))

        # Check that every operand word was read before its update
        for k, y, x, issue in issues:
            q = x // 2
            needed = [("centre", y, q)]
            if y > 0:
                needed.append(("north", y - 1, q))
            if x % 2 == 0 and q > 0:
                needed.append(("centre", y, q - 1))
            if x % 2 == 1 and q + 1 < self.pairs:
                needed.append(("centre", y, q + 1))
            for kind, line, pair in needed:
                clock = read_time.get((k, kind, line, pair))
                if clock is None or clock + 1 > issue:
                    fail.add("pass %d point (%d, %d) issued at %d without its %s word of line %d pair %d"
                             % (k, x, y, issue, kind, line, pair))

        # Replay the D FIFOs
        deepest = 0
        for k, events in fifo_events.items():
            queue = collections.deque()
            for clock, kind, tag in sorted(events, key=lambda event: (event[0], event[1])):
                if kind == 1:
                    queue.append(tag)
                    if len(queue) > self.lag:
                        fail.add("FIFO of pass %d holds %d entries at clock %d" % (k, len(queue), clock))
                    deepest = max(deepest, len(queue))
                elif not queue:
                    fail.add("FIFO of pass %d popped empty at clock %d for %s" % (k, clock, tag))
                else:
                    head = queue.popleft()
                    if head != tag:
                        fail.add("FIFO of pass %d gives %s at clock %d, needs %s" % (k, head, clock, tag))

        # Check the ring contents and its capacity
        ring_clocks = {clock for (macro, clock) in macro_use if macro == 4}
        queued = 0
        for word, clock in sorted(self.ring_write.items()):
            while clock in ring_clocks:
                clock += 1
                queued += 1
            if clock + 1 > self.ring_ready[word]:
                fail.add("ring word %d written at %d, after it is read" % (word, clock))
            if word >= RING_POINTS:
                freed = self.frame_time[word - RING_POINTS]
                if freed >= clock:
                    fail.add("ring point %d overwritten at %d before it is read at %d" % (word, clock, freed))

        # Check the output order
        outputs.sort()
        order = [index for clock, index in outputs]
        if order != list(range(self.points)):
            fail.add("output order broken or incomplete (%d points)" % len(order))
        self.outputs = outputs
        self.deepest = deepest
        self.queued = queued
        self.frames = count
        return fail

    def clocks_per_point(self, first_row, last_row):
        ends = {index: clock for clock, index in self.outputs}
        first = ends[(first_row + 1) * self.grid_w - 1]
        last = ends[(last_row + 1) * self.grid_w - 1]
        return (last - first) / ((last_row - first_row) * self.grid_w)


def check_one(job):
    width, grid_h, lanes, passes, lane_latency, est_latency, brk = job
    stripe = Stripe(width, grid_h, lanes, passes, lane_latency, est_latency, brk)
    try:
        stripe.run_front()
        fail = stripe.run_passes()
    except (RuntimeError, KeyError) as error:
        return job, ["%s: %s" % (stripe.fail.label, error)], 0, 0, 0
    clocks = stripe.outputs[-1][0] if stripe.outputs else 0
    return job, fail.messages, stripe.deepest, clocks, stripe.input_slip


def main():
    parser = argparse.ArgumentParser(description="check the pass schedule of the field band")
    parser.add_argument("--widths", default="16-256", help="range of W in quad cells, multiples of 4")
    parser.add_argument("--heights", default="6,7", help="grid rows per stripe")
    parser.add_argument("--lanes", default="1,2,3")
    parser.add_argument("--lane-lat", type=int, help="lane latency instead of the package value")
    parser.add_argument("--break", dest="brk", choices=["clash", "order", "lag"],
                        help="run on a broken schedule to see the check fail")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    lane_latency, est_latency = read_latencies(os.path.join(ROOT, "rtl", "qpd_pkg.sv"))
    if args.lane_lat is not None:
        lane_latency = args.lane_lat
    low, high = (int(value) for value in args.widths.split("-")) if "-" in args.widths else (int(args.widths),) * 2
    widths = list(range(low, high + 1, 4))
    heights = [int(value) for value in args.heights.split(",")]
    lanes_list = [int(value) for value in args.lanes.split(",")]
    print("LANE_LAT %d, EST_LAT %d" % (lane_latency, est_latency))
    for lanes in lanes_list:
        print("LANES %d: F = %d, D = %d" % (lanes, frame_length(lanes), pass_lag(lanes, lane_latency)))
    if args.brk:
        print("schedule broken on purpose: %s" % args.brk)

    jobs = [(width, grid_h, lanes, passes, lane_latency, est_latency, args.brk)
            for lanes in lanes_list for grid_h in heights for width in widths for passes in range(9)]
    failed = 0
    messages = []
    deepest = 0
    with multiprocessing.Pool(args.jobs) as pool:
        for number, (job, problems, depth, clocks, slip) in enumerate(pool.imap(check_one, jobs, chunksize=4)):
            width, grid_h, lanes, passes = job[:4]
            deepest = max(deepest, depth)
            if problems:
                failed += 1
                messages.extend(message for message in problems if message)
            if passes == 8 and (width % 64 == 0 or width == 16):
                print("  W=%3d Hg=%d LANES=%d passes=8: %6d clocks, input held %5d clocks, deepest FIFO %d, %s"
                      % (width, grid_h, lanes, clocks, slip, depth, "FAIL" if problems else "ok"))
            if (number + 1) % 500 == 0:
                print("  %d of %d stripes checked, %d failed" % (number + 1, len(jobs), failed))

    # Measure the steady rate on a tall full-width stripe
    rates = []
    if not args.brk:
        for lanes in lanes_list:
            stripe = Stripe(256, 40, lanes, 8, lane_latency, est_latency)
            stripe.run_front()
            if not stripe.run_passes():
                rate = stripe.clocks_per_point(30, 39)
                rates.append((lanes, rate))
                print("W=256 Hg=40 LANES=%d passes=8: %.3f clocks per point over the last 10 rows"
                      % (lanes, rate))

    for message in messages[:20]:
        print("  " + message)
    print("%d stripes checked, %d failed, deepest D FIFO %d" % (len(jobs), failed, deepest))
    if failed:
        print("SCHEDULE FAIL")
        sys.exit(1)
    print("SCHEDULE PASS")


if __name__ == "__main__":
    main()
