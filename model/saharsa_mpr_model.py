import sys
from collections import deque

# CONSTANTS
FRAME_WORDS = 1092
HIST_FIRST = 1
POSITION_FIRST = 1025
TRAILER_FIRST = 1089
SATURATE = 0xFFFF
DROP_SATURATE = 0x3FFF

PHOTON, SUBFRAME_END, FRAME_END, CONFIGURATION = 0, 1, 2, 3

ADDR_WINDOW_ENABLE = 0x040
ADDR_BAND_ENABLE = 0x080
ADDR_BIN_OFFSET = 0x081
ADDR_FILTER_SHIFT = 0x082
ADDR_TRACKER_ENABLE = 0x083

FLAG_ABORT, FLAG_LOSS, FLAG_CONTROL_LOSS, FLAG_MISMATCH = 1, 2, 4, 8

# Times below are in lane clocks. A lane is read again this long after a
# barrier forms, and a discarding lane joins a frame barrier only if its
# frame end comes within JOIN_SURE of the last arrival.
SUBFRAME_RELEASE = 80
FRAME_RELEASE = 750
JOIN_SURE = 16
CONFIG_MARGIN = 60
COUNTER_MARGIN = 10

# A TRACKER_ENABLE write that an off or discarding lane 0 sends near a barrier may be read on either
# side of the tracker's start, and a frame barrier may wait up to 64 core cycles for lanes to join.
TRACKER_MARGIN = 10
JOIN_WAIT = 30

# Such a lane 0 can also write a window while a barrier's tracker and flush run. The tracker takes at most
# 192 core cycles (77 lane clocks at 0.941 ns), so a write to a spot with counts near a run may meet its
# update before or after it. The flush reads a spot's window and position only when its word is about to
# go out, after the 1,025 words ahead of it (545 lane clocks with hist_ready high), so a write within
# FLUSH_SEEN of a frame barrier shows in that frame. A later one before the release may miss it.
TRACKER_RUN = 80
FLUSH_SEEN = 500

# MIN_COUNT: the least C that updates a spot while the bit is set
MIN_COUNT = 4

# Row weights of the floor pattern: rows 6 and 7 get 1.38 times the photons.
FLOOR_BOUNDS = [100, 200, 300, 400, 500, 600, 738, 876]


class ModelError(Exception):
    pass


def sign(value):
    return (value > 0) - (value < 0)


def photon_word(x, y, timestamp):
    return (PHOTON << 28) | ((y & 0xFF) << 20) | ((x & 0xFF) << 12) | (timestamp & 0xFFF)


def marker_word(kind):
    return kind << 28


def config_word(address, data):
    return (CONFIGURATION << 28) | ((address & 0xFFF) << 16) | (data & 0xFFFF)


def default_centre(spot):
    return 32 * (spot // 8) + 16, 32 * (spot % 8) + 16


def bank_of(spot):
    return (spot + spot // 8) % 8


def spot_in_bank(bank, band):
    return 8 * band + (bank - band) % 8


def spad_index(dx, dy):
    return 5 * (dy + 2) + (dx + 2)


def hist_word_index(spot, bin_number):
    band = spot // 8
    return HIST_FIRST + 128 * bank_of(spot) + 16 * band + (bin_number >> 2)


def drop_field(lane):
    return TRAILER_FIRST + 1 + lane // 4, 14 * (lane % 4), 14


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def burst_words(lane, pattern, seed, count):
    """Words of a generated burst, as the testbench makes them."""
    if pattern == 2:
        return [seed] * count
    state = seed or 1
    words = []
    for _ in range(count):
        state = xorshift(state)
        first = state
        state = xorshift(state)
        second = state
        if pattern == 0:
            row = first % 8
        else:
            pick = first % FLOOR_BOUNDS[-1]
            row = next(r for r, bound in enumerate(FLOOR_BOUNDS) if pick < bound)
        cx, cy = default_centre(8 * lane + row)
        dx = second % 5 - 2
        dy = (second >> 3) % 5 - 2
        words.append(photon_word(cx + dx, cy + dy, second >> 20))
    return words


# TRACKER ARITHMETIC
def track_axis(total_weighted, count, centre, position, shift, low, high):
    offset = sign(total_weighted) * ((16 * abs(total_weighted)) // count)
    measured = 16 * centre + offset
    error = 8 * measured - position
    if shift == 0:
        position += error
    else:
        position += sign(error) * ((abs(error) + (1 << (shift - 1))) >> shift)
    distance = position - 128 * centre
    if abs(distance) >= 64:
        centre += sign(distance) * ((abs(distance) + 64) // 128)
        centre = min(max(centre, low), high)
    return centre, position


def x_limits(band):
    return max(0, 32 * (band - 1)) + 2, min(255, 32 * (band + 2) - 1) - 2


class Group:
    """Photons whose fate depends on timing that the bench does not fix."""

    def __init__(self, kind, lane, minimum_kept=0, maximum_kept=None):
        self.kind = kind          # "drop": counted or dropped; "lost": counted, discarded, ignored or lost
        self.lane = lane
        self.size = 0
        self.minimum_kept = minimum_kept
        self.maximum_kept = maximum_kept
        self.field = None
        self.frame = None


class Lane:
    def __init__(self, number):
        self.number = number
        self.state = "discarding"
        self.waiting = None
        self.queue = deque()
        self.release = -1
        self.join_time = None
        self.band_time = None


class Frame:
    def __init__(self, number):
        self.number = number
        self.words = [0] * FRAME_WORDS
        self.masks = [(1 << 64) - 1] * FRAME_WORDS
        self.checks = []
        self.kind = "normal"

    def unmask(self, index, lsb, width):
        self.masks[index] &= ~(((1 << width) - 1) << lsb)

    def add_check(self, terms, low, high):
        self.checks.append((list(terms), low, high))


class Model:
    def __init__(self, fifo_depth=8):
        self.fifo_depth = fifo_depth
        self.frames = []
        self.lanes = [Lane(number) for number in range(8)]
        self.extra_checks = []
        self.core_reset(0)

    # STATE
    def core_reset(self, time):
        self.centre = [list(default_centre(s)) for s in range(64)]
        self.position = [[128 * c for c in self.centre[s]] for s in range(64)]
        self.window_enable = [1] * 64
        self.bin_offset = 0
        self.filter_shift = 2
        self.tracker_enable = 1
        self.min_count = 0
        self.tracker_writes = []
        self.last_barrier = None
        self.window_writes = []
        self.last_run = None
        self.open_flush = None
        self.clear_histograms()
        self.clear_counts()
        self.frame_number = 0
        self.clear_counters()
        self.pending_loss = False
        for lane in self.lanes:
            lane.state = "discarding"
            lane.waiting = None
            lane.queue = deque(item for item in lane.queue if item[0] >= time)
            lane.release = -1
            lane.join_time = None
        self.window_changes = []
        self.offset_time = None
        for lane in self.lanes:
            lane.band_time = None
        self.counter_events = []
        self.quiet_until = None

    def clear_histograms(self):
        self.hist = [[0] * 64 for _ in range(64)]
        self.hist_unsure = {}

    def clear_counts(self):
        self.counts = [[0] * 25 for _ in range(64)]
        self.count_unsure = [0] * 64
        self.count_surely = [False] * 64

    def clear_counters(self):
        self.frame_epoch = getattr(self, "frame_epoch", 0) + 1
        self.reserved = 0
        self.discarded = 0
        self.drops = [0] * 8
        self.flags = 0
        self.groups = []

    def note_counter(self, time):
        if self.quiet_until is not None and time <= self.quiet_until:
            raise ModelError("counter event at %d falls in a frame flush" % time)
        self.counter_events.append(time)

    # WORDS
    def photon(self, lane_number, word, time, group):
        x = (word >> 12) & 0xFF
        y = (word >> 20) & 0xFF
        timestamp = word & 0xFFF
        first = max(0, 8 * (lane_number - 1))
        last = min(64, 8 * (lane_number + 2))
        if lane_number != 0:
            self.check_race(lane_number, x, y, time, range(first, last))
        for spot in range(first, last):
            cx, cy = self.centre[spot]
            dx, dy = x - cx, y - cy
            if self.window_enable[spot] and abs(dx) <= 2 and abs(dy) <= 2:
                break
        else:
            if group is not None and group.kind != "lost":
                raise ModelError("unsure photon on lane %d meets no window" % lane_number)
            return
        bin_number = ((timestamp - self.bin_offset) % 4096) // 64
        index = spad_index(dx, dy)
        if group is None:
            self.hist[spot][bin_number] = min(SATURATE, self.hist[spot][bin_number] + 1)
            self.counts[spot][index] = min(SATURATE, self.counts[spot][index] + 1)
            return
        if index != 12:
            raise ModelError("unsure photon off the centre of spot %d" % spot)
        if group.field not in (None, (spot, bin_number)):
            raise ModelError("unsure group spread over two bins")
        group.field = (spot, bin_number)
        self.hist_unsure[(spot, bin_number)] = self.hist_unsure.get((spot, bin_number), 0) + 1
        self.count_unsure[spot] += 1
        if group.kind == "drop" and group.minimum_kept > 0:
            self.count_surely[spot] = True

    def check_race(self, lane_number, x, y, time, spots):
        for change_time, spot, centre, enable in self.window_changes:
            if abs(time - change_time) >= CONFIG_MARGIN or spot not in spots:
                continue
            for cx, cy, on in ((centre[0], centre[1], enable), (self.centre[spot][0], self.centre[spot][1], self.window_enable[spot])):
                if on and abs(x - cx) <= 2 and abs(y - cy) <= 2:
                    raise ModelError("photon on lane %d at %d races a write of window %d" % (lane_number, time, spot))
        if self.offset_time is not None and abs(time - self.offset_time) < CONFIG_MARGIN:
            raise ModelError("photon on lane %d at %d races a bin offset write" % (lane_number, time))

    def note_window(self, spot, time):
        self.window_changes.append((time, spot, list(self.centre[spot]), self.window_enable[spot]))
        self.window_changes = [change for change in self.window_changes if time - change[0] < CONFIG_MARGIN]

    def configure(self, word, time):
        address = (word >> 16) & 0xFFF
        data = word & 0xFFFF
        if address < 64:
            self.note_window(address, time)
            self.centre[address] = [data & 0xFF, data >> 8]
            self.position[address] = [128 * (data & 0xFF), 128 * (data >> 8)]
            self.window_written(address, time, True)
        elif ADDR_WINDOW_ENABLE <= address < ADDR_WINDOW_ENABLE + 4:
            base = 16 * (address - ADDR_WINDOW_ENABLE)
            for bit in range(16):
                self.note_window(base + bit, time)
                self.window_enable[base + bit] = (data >> bit) & 1
                self.window_written(base + bit, time, False)
        elif address == ADDR_BAND_ENABLE:
            for lane in self.lanes:
                enable = (data >> lane.number) & 1
                if not enable and lane.state != "off":
                    lane.state = "off"
                    lane.waiting = None
                    lane.band_time = time
                elif enable and lane.state == "off":
                    lane.state = "discarding"
                    lane.band_time = time
        elif address == ADDR_BIN_OFFSET:
            self.bin_offset = data & 0xFFF
            self.offset_time = time
        elif address == ADDR_FILTER_SHIFT:
            self.filter_shift = data & 3
        elif address == ADDR_TRACKER_ENABLE:
            if (data & 1, (data >> 1) & 1) != (self.tracker_enable, self.min_count):
                self.tracker_writes = [write for write in self.tracker_writes if time - write < 2 * JOIN_WAIT] + [time]
                self.check_tracker_race()
            self.tracker_enable = data & 1
            self.min_count = (data >> 1) & 1
        else:
            self.count_reserved(time)

    def window_written(self, spot, time, moved):
        """A window write by an off or discarding lane 0 against the tracker's update and the flush's read."""
        if self.lanes[0].state == "admitted":
            return
        if moved:
            self.window_writes = [write for write in self.window_writes if time - write[0] < TRACKER_RUN + JOIN_WAIT] + [(time, spot)]
            self.check_window_race()
        if self.open_flush is None:
            return
        barrier_time, frame = self.open_flush
        if time < barrier_time + FLUSH_SEEN:
            frame.words[POSITION_FIRST + spot] = self.position_word(spot)
        elif time < barrier_time + FRAME_RELEASE:
            raise ModelError("write of window %d at %d races the flush's read of it after the barrier at %d" % (spot, time, barrier_time))

    def check_window_race(self):
        if self.last_run is None:
            return
        run_time, kind, counted = self.last_run
        after = TRACKER_RUN + (JOIN_WAIT if kind == FRAME_END else 0)
        for write, spot in self.window_writes:
            if spot in counted and run_time - TRACKER_MARGIN < write < run_time + after:
                raise ModelError("write of window %d at %d races its update in the tracker run at %d" % (spot, write, run_time))

    def check_tracker_race(self):
        if self.last_barrier is None:
            return
        barrier_time, kind = self.last_barrier
        after = JOIN_WAIT if kind == FRAME_END else TRACKER_MARGIN
        for write in self.tracker_writes:
            if barrier_time - TRACKER_MARGIN < write < barrier_time + after:
                raise ModelError("tracker enable write at %d races the tracker's start at %d" % (write, barrier_time))

    def count_reserved(self, time):
        self.note_counter(time)
        self.reserved = min(SATURATE, self.reserved + 1)

    def count_discard(self, time):
        self.note_counter(time)
        self.discarded = min(SATURATE, self.discarded + 1)

    def take(self, lane, item):
        time, word, group = item
        kind = word >> 28
        if lane.number != 0 and lane.band_time is not None and abs(time - lane.band_time) < CONFIG_MARGIN:
            raise ModelError("word on lane %d at %d races a band enable write" % (lane.number, time))
        if group == "lost control":
            self.flags |= FLAG_CONTROL_LOSS
            return
        if group == "dropped":
            self.drops[lane.number] += 1
            return
        if group is not None:
            if kind != PHOTON and (kind != SUBFRAME_END or group.kind != "lost" or lane.state == "admitted"):
                raise ModelError("unsure control word on lane %d" % lane.number)
            if group.frame is None:
                group.frame = self.frame_epoch
                self.groups.append(group)
            elif group.frame != self.frame_epoch:
                raise ModelError("unsure group on lane %d spans two frames" % lane.number)
            group.size += 1
        if kind == CONFIGURATION and lane.number == 0:
            self.configure(word, time)
            return
        if kind >= CONFIGURATION:
            self.count_reserved(time)
            return
        if lane.state in ("off", "discarding"):
            if kind == FRAME_END and lane.state == "discarding":
                lane.state = "joining"
                lane.waiting = FRAME_END
                lane.join_time = time
            elif group is None:
                self.count_discard(time)
            elif group.kind == "drop":
                raise ModelError("drop group on lane %d while it is %s" % (lane.number, lane.state))
            return
        if kind == PHOTON:
            self.photon(lane.number, word, time, group)
            return
        lane.waiting = kind

    # BARRIERS
    def barrier_kind(self):
        admitted = [lane for lane in self.lanes if lane.state == "admitted"]
        joining = [lane for lane in self.lanes if lane.state == "joining"]
        if admitted:
            if any(lane.waiting is None for lane in admitted):
                return None
            if any(lane.waiting == FRAME_END for lane in admitted):
                return FRAME_END
            return SUBFRAME_END
        if joining:
            return FRAME_END
        return None

    def barrier(self, kind, time):
        admitted = [lane for lane in self.lanes if lane.state == "admitted"]
        if len({lane.waiting for lane in admitted}) > 1:
            self.flags |= FLAG_MISMATCH
        self.last_barrier = (time, kind)
        self.check_tracker_race()
        self.last_run = (time, kind, {spot for spot in range(64) if sum(self.counts[spot]) + self.count_unsure[spot]})
        self.check_window_race()
        self.run_tracker()
        self.open_flush = None
        if kind == FRAME_END:
            for event in self.counter_events:
                if event >= time - COUNTER_MARGIN:
                    raise ModelError("counter event at %d too close to the frame barrier at %d" % (event, time))
            self.flush()
            self.open_flush = (time, self.frames[-1])
            self.quiet_until = time + FRAME_RELEASE + COUNTER_MARGIN
            self.counter_events = []
            release = time + FRAME_RELEASE
        else:
            release = time + SUBFRAME_RELEASE
        for lane in self.lanes:
            if lane.state == "joining" and kind == FRAME_END:
                lane.state = "admitted"
            if lane.state == "admitted":
                lane.waiting = None
                lane.release = release

    def run_tracker(self):
        for spot in range(64):
            counts = self.counts[spot]
            total = sum(counts)
            unsure = self.count_unsure[spot]
            if unsure and any(counts[i] for i in range(25) if i != 12):
                raise ModelError("spot %d mixes unsure and off-centre photons" % spot)
            if not self.tracker_enable or total + unsure == 0:
                continue
            if self.min_count and total < MIN_COUNT:
                if total + unsure >= MIN_COUNT:
                    raise ModelError("spot %d may or may not reach the minimum count" % spot)
                continue
            if total == 0 and not self.count_surely[spot] and self.position[spot] != [128 * c for c in self.centre[spot]]:
                raise ModelError("spot %d may or may not be updated" % spot)
            if total == 0:
                total = unsure
            sum_x = sum(counts[i] * (i % 5 - 2) for i in range(25))
            sum_y = sum(counts[i] * (i // 5 - 2) for i in range(25))
            band = spot // 8
            low, high = x_limits(band)
            cx, px = track_axis(sum_x, total, self.centre[spot][0], self.position[spot][0], self.filter_shift, low, high)
            cy, py = track_axis(sum_y, total, self.centre[spot][1], self.position[spot][1], self.filter_shift, 2, 253)
            self.centre[spot] = [cx, cy]
            self.position[spot] = [px, py]
        self.clear_counts()

    def flush(self):
        frame = Frame(self.frame_number)
        words = frame.words
        words[0] = (0xF0 << 56) | self.frame_number
        for bank in range(8):
            for address in range(128):
                band, quad = address >> 4, address & 15
                spot = spot_in_bank(bank, band)
                value = 0
                for field in range(4):
                    value |= self.hist[spot][4 * quad + field] << (16 * field)
                words[HIST_FIRST + 128 * bank + address] = value
        for spot in range(64):
            words[POSITION_FIRST + spot] = self.position_word(spot)
        flags = self.flags | (FLAG_LOSS if self.pending_loss else 0)
        words[TRAILER_FIRST] = (0xF1 << 56) | (flags << 48) | (self.reserved << 32) | (self.discarded << 16) | self.frame_number
        for part in range(2):
            value = 0xF2 + part
            word = value << 56
            for lane in range(4):
                word |= min(DROP_SATURATE, self.drops[4 * part + lane]) << (14 * lane)
            words[TRAILER_FIRST + 1 + part] = word
        self.add_unsure_checks(frame)
        for check in self.extra_checks:
            frame.add_check(*check)
        self.extra_checks = []
        self.frames.append(frame)
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        self.clear_histograms()
        self.clear_counters()
        self.pending_loss = False

    def position_word(self, spot):
        cx, cy = self.centre[spot]
        px, py = self.position[spot]
        if not (0 <= px < 32768 and 0 <= py < 32768):
            raise ModelError("position of spot %d out of range" % spot)
        return (spot << 56) | (self.window_enable[spot] << 48) | (cy << 40) | (cx << 32) | (py << 16) | px

    def add_unsure_checks(self, frame):
        discard_term = (TRAILER_FIRST, 16, 16)
        lost_size = 0
        lost_terms = []
        drop_terms = {}
        for group in self.groups:
            if group.size == 0:
                continue
            term = None
            if group.field is not None:
                spot, bin_number = group.field
                sure = self.hist[spot][bin_number]
                term = (hist_word_index(spot, bin_number), 16 * (bin_number & 3), 16)
                frame.unmask(*term)
            if group.kind == "drop":
                terms, sures, size = drop_terms.get(group.lane, ([], {}, 0))
                if term not in terms:
                    terms.append(term)
                    sures[term] = sure
                drop_terms[group.lane] = (terms, sures, size + group.size)
                most = group.size if group.maximum_kept is None else min(group.size, group.maximum_kept)
                frame.add_check([term], sure + group.minimum_kept, sure + most)
            else:
                lost_size += group.size
                if term is not None:
                    frame.add_check([term], sure, sure + group.size)
                    lost_terms.append((term, sure))
        for lane, (terms, sures, size) in sorted(drop_terms.items()):
            frame.unmask(*drop_field(lane))
            total = size + sum(sures.values())
            frame.add_check(terms + [drop_field(lane)], total, total)
        if lost_size:
            frame.unmask(*discard_term)
            frame.add_check([discard_term], self.discarded, self.discarded + lost_size)
            base = self.discarded + sum(sure for _, sure in lost_terms)
            if lost_terms:
                frame.add_check([discard_term] + [term for term, _ in lost_terms], base, base + lost_size)
        for field, extra in self.hist_unsure.items():
            if self.hist[field[0]][field[1]] + extra > SATURATE:
                raise ModelError("unsure bin may saturate")

    # SEGMENTS
    def run(self, items, events, start):
        """Take a segment: lane items (lane, time, word, group) and events (time, action)."""
        for lane_number, time, word, group in items:
            self.lanes[lane_number].queue.append((start + time, word, group))
        events = sorted(((start + time, order, action) for order, (time, action) in enumerate(events)), key=lambda e: e[:2])
        while True:
            lane = self.next_lane()
            lane_time = None if lane is None else max(lane.queue[0][0], lane.release)
            if events and (lane_time is None or events[0][0] <= lane_time):
                time, _, action = events.pop(0)
                action(self, time)
                continue
            if lane is None:
                break
            item = lane.queue.popleft()
            self.take(lane, (lane_time,) + item[1:])
            kind = self.barrier_kind()
            if kind is not None:
                self.settle_barrier(kind, lane_time)

    def next_lane(self, before=None):
        best = None
        for lane in self.lanes:
            if lane.waiting is not None or not lane.queue:
                continue
            time = max(lane.queue[0][0], lane.release)
            if before is not None and time > before:
                continue
            if best is None or time < max(best.queue[0][0], best.release):
                best = lane
        return best

    def settle_barrier(self, kind, time):
        if kind == FRAME_END:
            if not any(lane.state == "admitted" for lane in self.lanes):
                time = min(lane.join_time for lane in self.lanes if lane.state == "joining")
            while True:
                lane = self.next_lane(before=time + JOIN_SURE)
                if lane is None:
                    break
                item = lane.queue.popleft()
                self.take(lane, (max(item[0], lane.release),) + item[1:])
            for lane in self.lanes:
                if lane.state != "discarding":
                    continue
                for item_time, word, _ in lane.queue:
                    if word >> 28 == FRAME_END and item_time < time + FRAME_RELEASE + JOIN_SURE:
                        raise ModelError("lane %d may or may not join the frame barrier at %d" % (lane.number, time))
        self.barrier(kind, time)

    # EVENTS
    def lane_reset(self, lane_number, time):
        lane = self.lanes[lane_number]
        if lane.waiting is not None and lane.state == "admitted":
            lane.waiting = None
        if lane.state != "off":
            lane.state = "discarding"
        lane.release = -1
        kind = self.barrier_kind()
        if kind is not None:
            self.settle_barrier(kind, time)

    def new_group(self, kind, lane, minimum_kept=0, maximum_kept=None):
        return Group(kind, lane, minimum_kept, maximum_kept)


# SELF-TEST
def moves_after(offset, shift, limit=64):
    """Subframes until a window moves under a steady offset in 1/16 SPAD."""
    centre, position = 100, 12800
    for subframe in range(1, limit + 1):
        moved, position = track_axis(offset, 16, centre, position, shift, 2, 253)
        if moved != centre:
            return subframe, moved - centre
    return None, 0


def self_test():
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    for offset in range(1, 17):
        for shift in range(4):
            up = moves_after(offset, shift)
            down = moves_after(-offset, shift)
            expect(up[0] == down[0] and up[1] == -down[1], "offset %d/16 shift %d moves %s up and %s down" % (offset, shift, up, down))
    expect(moves_after(8, 0) == (1, 1), "shift 0 must move at once for 8/16")
    expect(moves_after(8, 1) == (7, 1), "shift 1 must move after seven subframes for 8/16")
    expect(moves_after(8, 2) == (None, 0), "shift 2 must settle short of half a SPAD for 8/16")
    expect(track_axis(0, 16, 70, 128 * 70, 2, 2, 61) == (70, 128 * 70), "a centre outside the clamp range must stay while it does not move")
    expect(track_axis(16, 16, 70, 128 * 70, 0, 2, 61) == (61, 128 * 71), "a centre that moves must be clamped")

    for spot in range(64):
        expect(spot_in_bank(bank_of(spot), spot // 8) == spot, "bank map of spot %d" % spot)
    expect(hist_word_index(9, 21) == 1 + 128 * 2 + 16 + 5, "histogram word of spot 9 bin 21")

    model = Model()
    items = []
    for lane in range(8):
        items.append((lane, 0, marker_word(FRAME_END), None))
    cx, cy = default_centre(9)
    items.append((1, 800, photon_word(cx, cy, 21 * 64), None))
    items.append((1, 801, photon_word(cx + 1, cy, 20 * 64), None))
    for lane in range(8):
        items.append((lane, 900, marker_word(FRAME_END), None))
    model.run(items, [], 0)
    expect(len(model.frames) == 2, "two frames expected, got %d" % len(model.frames))
    if len(model.frames) == 2:
        word = model.frames[1].words[hist_word_index(9, 21)]
        expect(word == (1 << 16) | 1, "bins 20 and 21 of spot 9: %x" % word)
        position = model.frames[1].words[POSITION_FIRST + 9]
        expect(position & 0x7FFF == 128 * cx + 2 * 8, "x position of spot 9: %d" % (position & 0x7FFF))
        expect(model.frames[1].words[0] == (0xF0 << 56) | 1, "header of frame 1")

    # MIN_COUNT: C of 3 at an edge column holds the window, C of 4 moves it
    for data, count, moved in ((0x0001, 1, 1), (0x0003, 3, 0), (0x0003, 4, 1), (0xFFFD, 1, 1)):
        model = Model()
        items = [(lane, 0, marker_word(FRAME_END), None) for lane in range(8)]
        items.append((0, 800, config_word(ADDR_TRACKER_ENABLE, data), None))
        cx, cy = default_centre(9)
        items += [(1, 810 + index, photon_word(cx + 2, cy, 0), None) for index in range(count)]
        items += [(lane, 900, marker_word(FRAME_END), None) for lane in range(8)]
        model.run(items, [], 0)
        position = model.frames[1].words[POSITION_FIRST + 9]
        expect((position >> 32) & 0xFF == cx + moved, "TRACKER_ENABLE %04x, C %d: cx %d" % (data, count, (position >> 32) & 0xFF))

    # WINDOW[9] written by an off lane 0 after a frame barrier: in its frame, refused, then in the next frame,
    # and refused during the tracker run where the spot has counts
    cx, cy = default_centre(9)
    for delay, hits, frame in ((100, 0, 1), (FLUSH_SEEN + 50, 0, None), (FRAME_RELEASE + 10, 0, 2), (20, 1, None)):
        model = Model()
        items = [(lane, 0, marker_word(FRAME_END), None) for lane in range(8)]
        items.append((0, 800, config_word(ADDR_BAND_ENABLE, 0xFE), None))
        items += [(1, 850, photon_word(cx + 1, cy, 0), None)] * hits
        items += [(lane, 900, marker_word(FRAME_END), None) for lane in range(1, 8)]
        items.append((0, 900 + delay, config_word(9, ((cy + 2) << 8) | (cx - 1)), None))
        items += [(lane, 2000, marker_word(FRAME_END), None) for lane in range(1, 8)]
        try:
            model.run(items, [], 0)
        except ModelError:
            expect(frame is None, "window write %d after the barrier refused" % delay)
            continue
        expect(frame is not None, "window write %d after the barrier must be refused" % delay)
        if frame is not None:
            word = model.frames[frame].words[POSITION_FIRST + 9] & ((1 << 48) - 1)
            whole = ((cy + 2) << 40) | ((cx - 1) << 32) | ((128 * (cy + 2)) << 16) | (128 * (cx - 1))
            expect(word == whole and model.frames[frame - 1].words[POSITION_FIRST + 9] & ((1 << 48) - 1) != whole,
                   "window write %d after the barrier must show first in frame %d" % (delay, frame))

    for text in failures:
        print("FAIL", text)
    print("model self-test %s (%d failures)" % ("passed" if not failures else "failed", len(failures)))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(self_test())
