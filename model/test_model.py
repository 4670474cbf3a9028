import random
import tempfile
import unittest
from pathlib import Path

from swd_core import LANES, SLOTS, Layer, simulate
from swd_model import BUILDERS, CASES, HEADER, beat_built, fill, final_step, mask, multipass, workload, write_case

# Layer record: C, P, mask, N of each lane, then the first chunk, first fill beat, fill beats, first beat and beats
LAYER_WORDS = 8 + LANES
FIRST_CHUNK = 3 + LANES


# REFERENCE

def reference_beats(layer):
    """Beats of the enabled lanes as (lane, pairs, last), lane by lane."""
    beats = []
    for lane in range(LANES):
        if not layer.enabled(lane):
            continue
        for p in range(layer.passes):
            pointer = 0
            for c in range(layer.chunks):
                act = layer.acts[p * layer.chunks + c]
                remaining = layer.bitmaps[lane][c]
                while True:
                    pairs = []
                    for position in range(16):
                        if len(pairs) == 4:
                            break
                        if remaining >> position & 1:
                            pairs.append((layer.nonzeros[lane][pointer], act[position]))
                            pointer += 1
                            remaining &= ~(1 << position)
                    last = remaining == 0 and c == layer.chunks - 1
                    if pairs or last:
                        beats.append((lane, pairs, last))
                    if remaining == 0:
                        break
    return beats


def check_run(layer, run):
    got = []
    for lane in range(LANES):
        got.extend((beat.lane, beat.pairs, beat.last) for beat in run.lane_beats(lane))
    expected = reference_beats(layer)
    assert len(got) == len(expected), f"{len(got)} beats, expected {len(expected)}"
    for index, (have, want) in enumerate(zip(got, expected)):
        assert have == want, f"beat {index}: {have} expected {want}"

    # one last beat per pass, each closing its pass
    for lane in range(LANES):
        beats = run.lane_beats(lane)
        lasts = [beat for beat in beats if beat.last]
        assert len(lasts) == (layer.passes if layer.enabled(lane) else 0), f"lane {lane} last beats"
        for beat in lasts:
            assert beat.chunk % layer.chunks == layer.chunks - 1
        for before, after in zip(beats, beats[1:]):
            if before.chunk // layer.chunks != after.chunk // layer.chunks:
                assert before.last, f"lane {lane} pass {before.chunk // layer.chunks} ends without last"
            assert after.taken > before.taken

    # lookahead against the slowest enabled lane
    enabled = [lane for lane in range(LANES) if layer.enabled(lane)]
    done = [0] * LANES
    fires = sorted(run.fires)
    index = 0
    while index < len(fires):
        edge = fires[index][0]
        group = [fire for fire in fires[index:] if fire[0] == edge]
        slowest = min(done[lane] for lane in enabled)
        for _, lane, chunk, finishing in group:
            assert chunk <= slowest + SLOTS - 1, f"lane {lane} works on chunk {chunk}, slowest at {slowest}"
            assert edge >= run.accepted[chunk] + 1, f"chunk {chunk} used before it was written"
        for _, lane, chunk, finishing in group:
            if finishing:
                done[lane] += 1
        index += len(group)

    # window edges
    finish_edge = {}
    for edge, lane, chunk, finishing in run.fires:
        if finishing:
            finish_edge[chunk] = max(finish_edge.get(chunk, edge), edge)
    assert len(run.freed) == layer.total()
    for chunk, edge in enumerate(run.freed):
        assert edge >= run.accepted[chunk] + 1
        if chunk in finish_edge:
            assert edge >= finish_edge[chunk] + 1, f"chunk {chunk} freed at {edge}"
        if chunk > 0:
            assert edge > run.freed[chunk - 1]
        if chunk + SLOTS < len(run.accepted):
            assert run.accepted[chunk + SLOTS] >= edge + 1, f"chunk {chunk + SLOTS} written into its slot too early"


def random_ready(seed, low):
    rng = random.Random(seed)
    cache = {}

    def ready(edge):
        if edge not in cache:
            cache[edge] = rng.random() >= low
        return cache[edge]
    return ready


def small_layer(bitmaps, passes=1, mask=0x03):
    chunks = len(bitmaps[0])
    full = [bitmaps[lane] if lane < len(bitmaps) else [0] * chunks for lane in range(LANES)]
    nonzeros = [[(lane * 16 + n) % 255 + 1 for n in range(sum(bin(v).count("1") for v in full[lane]))]
                for lane in range(LANES)]
    acts = [[(g * 16 + j) % 256 for j in range(16)] for g in range(chunks * passes)]
    return Layer(chunks, passes, mask, full, nonzeros, acts)


# TESTS

class ModelRules(unittest.TestCase):

    def test_every_case_layer(self):
        for build in BUILDERS:
            case = build()
            for index, layer in enumerate(case.layers):
                with self.subTest(case=case.name, layer=index):
                    check_run(layer, simulate(layer))

    def test_random_pair_ready(self):
        for build in BUILDERS:
            case = build()
            for index, layer in enumerate(case.layers):
                if layer.total() > 300:
                    continue
                for low in (0.3, 0.7):
                    with self.subTest(case=case.name, layer=index, low=low):
                        run = simulate(layer, pair_ready=random_ready(index * 7 + int(low * 10), low))
                        check_run(layer, run)
                        self.assertLessEqual(run.max_queue, 4)
                        # A lane with three beats or fewer in the whole layer may never meet enough low cycles to
                        # fill its queue, so such short layers are not held to it.
                        longest = max(len(run.lane_beats(lane)) for lane in range(LANES))
                        if layer.mask and longest > 3:
                            self.assertGreater(run.room_low, 0)

    def test_ready_held_high_keeps_room(self):
        run = simulate(workload().layers[0])
        self.assertEqual(run.room_low, 0)
        self.assertEqual(run.max_queue, 1)

    def test_window_edges_by_hand(self):
        # lane 0 spends four cycles on chunk 0, lane 1 one cycle per chunk
        layer = small_layer([[0xFFFF] + [1] * 7, [1] * 8])
        run = simulate(layer, start=4)
        self.assertEqual(run.accepted[:4], [0, 1, 2, 3])
        self.assertEqual(run.freed[0], 9)               # lane 0 finishes chunk 0 at edge 8
        self.assertEqual(run.accepted[4], 10)
        fires = {(lane, chunk): edge for edge, lane, chunk, finishing in run.fires}
        self.assertEqual(fires[(1, 3)], 8)
        self.assertEqual(fires[(1, 4)], 11)
        self.assertEqual(fires[(0, 4)], 12)

        broken = simulate(layer, start=4, refill_same_edge=True)
        fires = {(lane, chunk): edge for edge, lane, chunk, finishing in broken.fires}
        self.assertEqual(broken.accepted[4], 9)
        self.assertEqual(fires[(1, 4)], 10)

    def test_activation_latency(self):
        layer = workload().layers[1]
        run = simulate(layer, start=0, act_valid=lambda edge: edge % 20 == 5)
        check_run(layer, run)
        first = {}
        for beat in run.beats:
            key = (beat.lane, beat.chunk)
            first[key] = min(first.get(key, beat.taken), beat.taken)
        for (lane, chunk), taken in first.items():
            self.assertEqual(taken - run.accepted[chunk], 3, f"lane {lane} chunk {chunk}")

    def test_next_layer_chunks_stay(self):
        for mask in (0xFF, 0x00):
            layer = small_layer([[3] * 5, [0x0F0F] * 5], passes=2, mask=mask)
            trailing = [[0] * 16 for _ in range(6)]
            run = simulate(layer, trailing=trailing)
            self.assertEqual(len(run.freed), 10)
            self.assertGreater(len(run.accepted), 10)
            self.assertLessEqual(len(run.accepted), 10 + SLOTS)

    def test_empty_mask_frees_one_per_cycle(self):
        layer = small_layer([[1] * 6], passes=2, mask=0)
        run = simulate(layer, start=4)
        self.assertEqual(run.beats, [])
        self.assertEqual(run.freed, list(range(5, 17)))

    def test_same_edge_refill_changes_throughput(self):
        layer = workload().layers[0]
        honest = simulate(layer).rate_milli()
        broken = simulate(layer, refill_same_edge=True).rate_milli()
        self.assertGreater(broken, honest)

    def test_nonzero_queue_corners(self):
        case = multipass()
        counts = set()
        ends = set()
        for layer in case.layers:
            for lane in range(LANES):
                if not layer.enabled(lane):
                    continue
                count = layer.count(lane)
                counts.add(count)
                if count <= 64:
                    continue
                step = final_step(bin(layer.bitmaps[lane][-1]).count("1"))
                words = (count + 15) // 16
                for p in range(layer.passes - 1):
                    ends.add((lane, step, count % 16, (words * (p + 1) - 1) % 4))
        for count in (0, 1, 16, 17, 48, 64, 65):
            self.assertIn(count, counts)
        self.assertTrue(any(count > 512 for count in counts))
        residues = {count % 16 for count in counts if count > 64}
        self.assertTrue({0, 1, 4, 12, 13, 15} <= residues)
        for lane in range(LANES):
            for step in range(5):
                entries = {entry for l, s, r, entry in ends if l == lane and s == step}
                self.assertEqual(entries, {0, 1, 2, 3}, f"lane {lane} step {step}")
        crossings = {(s, r) for l, s, r, entry in ends if 0 < r < s}
        self.assertEqual(crossings, {(2, 1), (3, 1), (3, 2), (4, 1), (4, 2), (4, 3)})

    def test_workload_uses_every_lane(self):
        layer = workload().layers[0]
        self.assertEqual(layer.mask, (1 << LANES) - 1)
        run = simulate(layer)
        for lane in range(LANES):
            self.assertGreater(sum(len(beat.pairs) for beat in run.lane_beats(lane)), 0, f"lane {lane}")

    def test_mask_written_for_eight_lanes(self):
        layer = mask().layers[1]
        self.assertEqual(layer.mask, 0xFF)
        run = simulate(layer)
        check_run(layer, run)
        for lane in range(LANES):
            self.assertEqual(len([beat for beat in run.lane_beats(lane) if beat.last]), layer.passes)

    def test_beats_of_lanes_not_built(self):
        built = [address for address in range(1 << 11) if beat_built(address)]
        self.assertEqual(len(built), (128 + 64) * LANES)
        for bank in (3, 6, 7):
            self.assertFalse(any(beat_built((bank << 8) | word) for word in range(256)))
        self.assertTrue(all(beat_built((5 << 8) | word) for word in range(128)))
        self.assertFalse(any(beat_built((5 << 8) | word) for word in range(128, 256)))

    def test_checker_rejects_bad_streams(self):
        layer = workload().layers[1]
        for damage in ("drop", "swap", "last"):
            run = simulate(layer)
            beat = run.lane_beats(3)[2]
            if damage == "drop":
                beat.pairs = beat.pairs[:-1]
            elif damage == "swap":
                beat.pairs = beat.pairs[::-1] if len(beat.pairs) > 1 else [(beat.pairs[0][0] ^ 1, beat.pairs[0][1])]
            else:
                run.lane_beats(5)[-1].last = False
            with self.subTest(damage=damage), self.assertRaises(AssertionError):
                check_run(layer, run)


# CASE FILES

def read_memh(path):
    lines = path.read_text().splitlines()
    assert lines[0] == HEADER, f"{path.name} header"
    return [int(line, 16) for line in lines[1:]]


def decode_layer(words, memory, acts):
    chunks, passes, mask = words[0], words[1], words[2]
    bitmaps, nonzeros = [], []
    for lane in range(LANES):
        count = words[3 + lane]
        bitmaps.append([(memory["bm"].get((lane, c // 8), 0) >> (16 * (c % 8))) & 0xFFFF for c in range(chunks)])
        nonzeros.append([(memory["nz"].get((lane, n // 16), 0) >> (8 * (n % 16))) & 0xFF for n in range(count)])
        if (mask >> lane) & 1:
            assert sum(bin(v).count("1") for v in bitmaps[lane]) == count, f"lane {lane} N"
        else:
            assert count == 0
    first = words[FIRST_CHUNK]
    chunk_bytes = [[(value >> (8 * j)) & 0xFF for j in range(16)] for value in acts[first:first + chunks * passes]]
    return Layer(chunks, passes, mask, bitmaps, nonzeros, chunk_bytes)


def apply_fill(memory, beat):
    address = beat >> 128
    data = beat & ((1 << 128) - 1)
    assert beat >> 139 == 0
    bank, word = address >> 8, address & 0xFF
    if not beat_built(address):
        memory["dropped"] += 1
    elif bank < 4:
        memory["nz"][(2 * bank + (word >> 7), word & 0x7F)] = data
    else:
        memory["bm"][(4 * (bank - 4) + (word >> 6), word & 0x3F)] = data


class CaseFiles(unittest.TestCase):

    def test_files_decode_to_their_beats(self):
        with tempfile.TemporaryDirectory() as folder:
            root = Path(folder)
            for build in BUILDERS:
                case = build()
                write_case(case, root)
                with self.subTest(case=case.name):
                    self.check_case(root / case.name, case.name)

    def test_committed_cases(self):
        for build in BUILDERS:
            name = build().name
            with self.subTest(case=name):
                self.check_case(CASES / name, name)

    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            root = Path(folder)
            for build in BUILDERS:
                case = build()
                write_case(case, root)
                for path in sorted((root / case.name).iterdir()):
                    with self.subTest(file=f"{case.name}/{path.name}"):
                        self.assertEqual((CASES / case.name / path.name).read_bytes(), path.read_bytes())

    def check_case(self, folder, name):
        summary = read_memh(folder / "summary.memh")
        words = read_memh(folder / "layers.memh")
        acts = read_memh(folder / "acts.memh")
        fills = read_memh(folder / "fills.memh")
        beats = read_memh(folder / "beats.memh")
        count = summary[0]
        self.assertEqual(len(summary), 8)
        self.assertEqual(summary[7], LANES)
        self.assertEqual(len(words), LAYER_WORDS * count)
        self.assertEqual(summary[1:4], [len(acts), len(fills), len(beats)])

        memory = {"bm": {}, "nz": {}, "dropped": 0}
        act_index = fill_index = beat_index = 0
        for k in range(count):
            layer_words = words[LAYER_WORDS * k:LAYER_WORDS * k + LAYER_WORDS]
            self.assertEqual(layer_words[FIRST_CHUNK], act_index)
            self.assertEqual(layer_words[FIRST_CHUNK + 1], fill_index)
            self.assertEqual(layer_words[FIRST_CHUNK + 3], beat_index)
            for beat in fills[fill_index:fill_index + layer_words[FIRST_CHUNK + 2]]:
                apply_fill(memory, beat)
            layer = decode_layer(layer_words, memory, acts)

            expected = reference_beats(layer)
            lines = beats[beat_index:beat_index + layer_words[FIRST_CHUNK + 4]]
            self.assertEqual(len(lines), len(expected))
            for value, (lane, pairs, last) in zip(lines, expected):
                self.assertEqual(value >> 88, k)
                self.assertEqual((value >> 84) & 0xF, lane)
                self.assertEqual((value >> 80) & 0xF, len(pairs))
                self.assertEqual((value >> 76) & 0xF, int(last))
                self.assertEqual((value >> 64) & 0xFFF, 0)
                packed = sum(((w << 8) | a) << (16 * j) for j, (w, a) in enumerate(pairs))
                self.assertEqual(value & ((1 << 64) - 1), packed)

            act_index += layer_words[0] * layer_words[1]
            fill_index += layer_words[FIRST_CHUNK + 2]
            beat_index += layer_words[FIRST_CHUNK + 4]
        self.assertEqual((act_index, fill_index, beat_index), (len(acts), len(fills), len(beats)))

        if summary[5] == 0xFFFFFFFF:
            self.assertEqual(summary[4], 0)
        else:
            self.assertGreater(summary[4], 0)
            self.assertEqual(summary[6], sum((value >> 80) & 0xF for value in beats if value >> 88 == summary[5]))
        if name == "fill":
            self.assertEqual(memory["dropped"], 6)

    def test_fill_beats_miss_running_layer(self):
        case = fill()
        first = case.layers[0]
        with tempfile.TemporaryDirectory() as folder:
            write_case(case, Path(folder))
            words = read_memh(Path(folder) / "fill" / "layers.memh")
            acts = read_memh(Path(folder) / "fill" / "acts.memh")
            fills = read_memh(Path(folder) / "fill" / "fills.memh")
        # layer 2 rewrites every lane's first words, so the fill stops after layer 1's beats
        second = words[LAYER_WORDS:2 * LAYER_WORDS]
        memory = {"bm": {}, "nz": {}, "dropped": 0}
        for beat in fills[:second[FIRST_CHUNK + 1] + second[FIRST_CHUNK + 2]]:
            apply_fill(memory, beat)
        late = decode_layer(words[:LAYER_WORDS], memory, acts)
        self.assertEqual(reference_beats(late), reference_beats(first))


if __name__ == "__main__":
    unittest.main()
