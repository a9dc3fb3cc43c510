#!/usr/bin/env python3
# Test vector sets

import argparse
import inspect
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sce_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/make_cases.py"
SIZE_LIMIT = 4 * 1024 * 1024

WORDS = (
    "the of and to in is that for it as was with be by on not he this are or his from at which but have an they "
    "you were her she there been one all we their has would when if so no will more said time about out up into "
    "than other could some them these two may first then do any like my now over such our man me even most made "
    "after also did many before must through back years where much your way well down should because each just"
).split()


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# Text and byte sources

def text(generator, length):
    words = []
    size = 0
    capital = True
    while size < length:
        word = generator.choice(WORDS)
        if capital:
            word = word.capitalize()
            capital = False
        mark = generator.random()
        if mark < 0.07:
            word += "."
            capital = True
        elif mark < 0.12:
            word += ","
        words.append(word)
        size += len(word) + 1
    return " ".join(words).encode()[:length]


def text_strings(generator, count, shortest, longest):
    return [text(generator, generator.randint(shortest, longest)) for _ in range(count)]


def random_bytes(generator, length):
    return bytes(generator.randrange(256) for _ in range(length))


# Packets

def column_beats(identifier, sample, strings, column_beats_count=1):
    beats = model.column_packet(identifier, column_beats_count)
    beats += model.sample_packet(sample)
    for string in strings:
        beats += model.string_packet(string)
    return beats + model.end_packet()


def padded_packet(payload, user, padding):
    beats = model.stream_beats(payload, user)
    last = beats[-1]
    count = last.keep.bit_length()
    filler = (padding * model.BEAT_BYTES)[:model.BEAT_BYTES - count] if padding else b""
    data = last.data | (int.from_bytes(filler, "little") << (8 * count))
    beats[-1] = model.Beat(data, last.keep, last.user, last.last)
    return beats


# Sets

def workload():
    generator = random.Random(1001)
    strings = text_strings(generator, 1500, 8, 128)
    sample = model.pack_sample(strings)
    require(len(sample) > model.SAMPLE_LIMIT - 130, "workload sample is not full")
    return column_beats(0x0100, sample, strings), None


def long_strings(identifier, seed, count, length):
    generator = random.Random(seed)
    strings = [text(generator, length) for _ in range(count)]
    sample = model.pack_sample(strings)
    require(len(sample) > model.SAMPLE_LIMIT - length - 2, "sample is not full")
    return column_beats(identifier, sample, strings), None


def long64():
    return long_strings(0x0200, 1002, 300, 64)


def long1k():
    return long_strings(0x0300, 1003, 24, 1024)


def one_string():
    generator = random.Random(1004)
    string = random_bytes(generator, model.SAMPLE_LIMIT - 2)
    strings = [string] + [random_bytes(generator, length) for length in (1024, 100, 9)]
    sample = model.pack_sample([string])
    require(len(sample) == model.SAMPLE_LIMIT, "sample is not full")
    return column_beats(0x0400, sample, strings), None


def two_strings():
    generator = random.Random(1005)
    first = random_bytes(generator, 4094)
    second = random_bytes(generator, 4094)
    strings = [first, second] + [random_bytes(generator, length) for length in (512, 32)]
    sample = model.pack_sample([first, second])
    require(len(sample) == model.SAMPLE_LIMIT, "sample is not full")
    return column_beats(0x0500, sample, strings), None


def one_byte():
    # Start six segments with pairs of the same set as ("a", "a"), so that
    # the heavy pair takes the last way of its set in both banks. Segment 0
    # starts with the two-byte header of the one sample string.
    sample = bytearray(model.pack_sample([b"a" * (model.SAMPLE_LIMIT - 2)]))
    for segment in range(6):
        start = 1024 * segment + (2 if segment == 0 else 0)
        sample[start] = 0x77 - 0x10 * segment
        sample[start + 1] = segment
    sample = bytes(sample)
    strings = [b"a" * length for length in (1, 2, 7, 8, 9, 64, 1024, 8192)] + [b"ab" * 40]
    return column_beats(0x0580, sample, strings), None


def trailing_zero():
    generator = random.Random(1006)

    # Mix records ending in a zero byte with the same prefix before letters
    parts = []
    size = 0
    while size < 2000:
        choice = generator.random()
        if choice < 0.3:
            part = b"ab\0"
        elif choice < 0.5:
            part = b"ab" + bytes([generator.randrange(97, 123)])
        else:
            part = bytes(generator.randrange(97, 123) for _ in range(generator.randrange(2, 6))) + b" "
        parts.append(part)
        size += len(part)
    sample = model.pack_sample(parts, 2000)
    strings = [b"ab", b"ab\0", b"ab\0ab", b"xab\0", b"ab\0\0", b"b", b"b\0", b"abab\0", b"\0ab", b"ab\0ab\0ab"]
    strings += [sample[start:start + 24] for start in range(0, 480, 24)]

    def check(engine):
        column = engine.columns[0]
        table = column.table
        installed = table.installed_codes()
        used = {token for tokens in column.tokens for token in tokens}
        pairs = []
        for code, symbol in enumerate(table.symbols):
            if symbol + b"\0" in table.symbols:
                longer = table.symbols.index(symbol + b"\0")
                if {code, longer} <= installed and {code, longer} <= used:
                    pairs.append((symbol, symbol + b"\0"))
        require(pairs, "no pair of installed symbols that differ by a trailing zero is used by the strings")
        return f"symbol pairs differing by a trailing zero, both emitted: {pairs}"

    return column_beats(0x0600, sample, strings), check


def lengths():
    generator = random.Random(1007)
    vocabulary = [b"q", b"ab", b"abcd", b"xyz", b"mnopq", b"rstuvw", b"efghijk", b"lmnopqrs", b"cd"]
    parts = []
    size = 0
    while size < 3000:
        part = generator.choice(vocabulary)
        if generator.random() < 0.5:
            part += bytes([generator.choice(b" ,.;")])
        parts.append(part)
        size += len(part)
    sample = model.pack_sample(parts, 3000)

    # Build once to pick strings around the installed symbols
    table = model.build(sample)[-1].table
    installed = sorted(table.installed_codes())
    by_length = {length: [table.symbols[code] for code in installed if len(table.symbols[code]) == length]
                 for length in range(1, 9)}
    packets = []
    for length in range(1, 10):
        exact = by_length.get(length, [])[:2]
        for symbol in exact:
            packets.append((symbol, b"\xff"))
        for longer in range(length + 1, 9):
            for symbol in by_length[longer][:1]:
                packets.append((symbol[:length], symbol[length:]))
        for _ in range(2):
            start = generator.randrange(len(sample) - length)
            packets.append((sample[start:start + length], sample[start + length:start + length + 8]))
    packets += [(b"", b"abcdefgh"), (b"", b"")]

    # Pair strings whose concatenation is a symbol
    split = [(b"ab", b"cd"), (b"cd", b"ab")] * 4 + [(b"cd", b"")] * 8 + [(b"ab", b"cd")] * 8
    split += [(b"abc", b"d"), (b"d", b""), (b"a", b"bcd"), (b"bcd", b""), (b"", b"abcd"), (b"abcd", b"")]
    packets += split + [(b"", b"")]

    # Fill the bytes past tkeep with the rest of a longer symbol
    # A match that reads past the end of a string then gives a wrong code instead of the right one by chance.
    beats = model.column_packet(0x0700)
    beats += padded_packet(sample, model.SAMPLE, b"abcdefgh")
    for string, padding in packets:
        beats += padded_packet(string, model.STRING, padding)
    beats += model.end_packet()

    def check(engine):
        column = engine.columns[0]
        table = column.table
        codes = table.installed_codes()
        require(b"abcd" in [table.symbols[code] for code in codes], "abcd is not installed")
        emitted = {len(table.symbols[token]) for tokens in column.tokens for token in tokens if token < 256}
        require(emitted >= set(range(1, 9)), f"emitted symbol lengths {sorted(emitted)} miss one of 1 to 8")
        present = {len(string) for string in column.strings}
        require(present >= set(range(0, 10)), f"string lengths {sorted(present)} miss one of 0 to 9")
        return "installed and emitted symbol lengths 1 to 8, string lengths 0 to 9, abcd installed"

    return beats, check


def columns():
    generator = random.Random(1008)
    first_strings = text_strings(generator, 40, 8, 64)
    second_strings = text_strings(generator, 120, 8, 96)
    third_strings = [b"", b"a", b"abc", text(generator, 40), random_bytes(generator, 20)]
    beats = column_beats(0x0801, model.pack_sample(first_strings, 1500), first_strings)
    beats += column_beats(0x0802, model.pack_sample(second_strings, 4096), second_strings)
    beats += column_beats(0x0803, b"", third_strings)

    def check(engine):
        first, second, third = engine.columns
        rounds = [entry.table for entry in second.rounds]

        # Find a round-one symbol whose code goes to another symbol later
        reused = []
        for code in sorted(rounds[0].installed_codes()):
            symbol = rounds[0].symbols[code]
            for number in range(1, model.ROUNDS):
                table = rounds[number]
                if symbol not in table.symbols and code < table.size and table.symbols[code] != symbol:
                    reused.append((code, symbol, number + 1, table.symbols[code]))
                    break
        require(reused, "no round-one symbol is dropped and its code reused")

        # Find a hash slot that changes symbol while the old code is reused
        moved = []
        for number in range(1, model.ROUNDS):
            before = rounds[number - 1]
            after = rounds[number]
            for slot in range(256):
                old = before.hash_entries[slot]
                new = after.hash_entries[slot]
                if old and new and old.symbol != new.symbol and old.symbol not in after.symbols \
                        and old.code < after.size and after.symbols[old.code] != old.symbol:
                    moved.append((number + 1, slot, old.symbol, old.code, new.symbol, after.symbols[old.code]))
        require(moved, "no hash slot changes symbol with its old code reused")

        used = {token for tokens in second.tokens for token in tokens if token < 256}
        first_round = rounds[0]
        reused_final = [code for code in used
                        if code < first_round.size and first_round.symbols[code] != rounds[-1].symbols[code]]
        require(reused_final, "the strings emit no code whose round-one symbol was different")
        require(third.table.size == 0, "the empty sample gave a table")
        require(first.table.symbols != second.table.symbols, "the first two columns have the same table")
        code, symbol, number, other = reused[0]
        round_number, slot, old_symbol, old_code, new_symbol, other_symbol = moved[0]
        return (f"code {code} holds {symbol!r} in round 1 and {other!r} from round {number}; "
                f"hash slot {slot} holds {old_symbol!r} (code {old_code}) before round {round_number} "
                f"and {new_symbol!r} after it, code {old_code} then holds {other_symbol!r}; "
                f"{len(reused_final)} emitted codes had another symbol in round 1")

    return beats, check


def errors():
    generator = random.Random(1009)

    def strings(count):
        return text_strings(generator, count, 8, 48)

    def sample_of(items):
        return model.pack_sample(items, 400)

    # Send a STRING ahead of the SAMPLE
    items = strings(8)
    beats = model.column_packet(0x0901)
    beats += model.string_packet(b"discarded before the sample")
    beats += model.sample_packet(sample_of(items))
    for string in items:
        beats += model.string_packet(string)
    beats += model.end_packet()

    # Send a second SAMPLE between strings
    items = strings(8)
    beats += model.column_packet(0x0902)
    beats += model.sample_packet(sample_of(items))
    for string in items[:4]:
        beats += model.string_packet(string)
    beats += model.sample_packet(text(generator, 100))
    for string in items[4:]:
        beats += model.string_packet(string)
    beats += model.end_packet()

    # Send a COLUMN of two beats
    items = strings(8)
    beats += column_beats(0x0903, sample_of(items), items, column_beats_count=2)

    # Send a string of 9,000 bytes
    items = strings(6)
    long_string = text(generator, 9000)
    beats += column_beats(0x0904, sample_of(items), items[:3] + [long_string] + items[3:])

    # Send an END of two beats
    items = strings(6)
    beats += column_beats(0x0905, sample_of(items), items)[:-1]
    beats += [model.Beat(0, model.ALL_KEEP, model.END, 0), model.Beat(0, model.ALL_KEEP, model.END, 1)]

    # Send a sample whose last header runs past its end
    items = strings(6)
    beats += column_beats(0x0907, sample_of(items) + b"\x85\x00abc", items)

    # Close with a clean column whose COLUMN and END tkeep are not all ones
    items = strings(6)
    beats += [model.Beat(0x0906, 0x3, model.COLUMN, 1)]
    beats += model.sample_packet(sample_of(items))
    for string in items:
        beats += model.string_packet(string)
    beats += [model.Beat(0, 0, model.END, 1)]

    def check(engine):
        flags = [column.error for column in engine.columns]
        require(flags == [1, 1, 1, 1, 1, 1, 0], f"error flags {flags}")
        counts = [len(column.strings) for column in engine.columns]
        require(counts == [8, 8, 8, 7, 6, 6, 6], f"string counts {counts}")
        require(len(engine.columns[3].strings[3]) == model.STRING_LIMIT, "long string not cut to 8,192 bytes")
        require(engine.columns[3].strings[3] == long_string[:model.STRING_LIMIT], "long string cut wrongly")
        return f"error flags {flags}, string counts {counts}"

    return beats, check


def small():
    generator = random.Random(1010)
    strings = text_strings(generator, 40, 4, 40)
    sample = model.pack_sample(strings, 500)
    require(len(sample) > 450, "small sample is short")
    return column_beats(0x0A00, sample, strings), None


def high_bytes(generator, length):
    return bytes(generator.randrange(0x80, 0x100) for _ in range(length))


def credit_stall():
    generator = random.Random(1011)

    # Build from ASCII text, which leaves no code for the bytes from 0x80 up, to escape every byte of the high strings
    sample = model.pack_sample([text(generator, 1000)])

    # Keep the oldest string busy while every string behind it spends its 32 segment credits.
    # Each of those has four bytes left after its 32nd segment, and its last segment must wait
    # for a credit until the oldest string is done.
    oldest = high_bytes(generator, 600)
    behind = [high_bytes(generator, 244) for _ in range(7)]
    strings = [oldest] + behind + text_strings(generator, 4, 8, 40)

    def check(engine):
        column = engine.columns[0]
        escaped = all(token >= 256 for tokens in column.tokens[:8] for token in tokens)
        require(escaped, "a byte of the high strings has a code")
        sizes = [len(model.code_bytes(tokens)) for tokens in column.tokens[1:8]]
        require(all(size == 32 * model.SEGMENT_BYTES + 8 for size in sizes),
                f"code bytes of the strings behind the oldest: {sizes}")
        return "seven strings of 32 full segments and one of 8 bytes wait behind an escaped string of 600 bytes"

    return column_beats(0x0B00, sample, strings), check


def ring_reuse():
    generator = random.Random(1012)

    # End the first column with ring beats that the lanes have given back but ingest has not yet
    # retired. The strings behind a slow escaped string finish first, and their beats are retired
    # only after the slow string has given back its own.
    first_sample = model.pack_sample([b"a" * 2046])
    first_strings = [high_bytes(generator, 320)] + [b"a" * 1024] * 7

    # Fill the ring again with a string that spans all of it and keeps its context busy, and
    # queue enough strings behind it to rewrite the whole ring
    short_strings = text_strings(generator, 60, 8, 64)
    second_sample = model.pack_sample(short_strings, 1500)
    long_string = text(generator, model.STRING_LIMIT)
    second_strings = [long_string] + text_strings(generator, 9, 960, 1024) + short_strings

    beats = column_beats(0x0C01, first_sample, first_strings)
    beats += column_beats(0x0C02, second_sample, second_strings)

    def check(engine):
        first, second = engine.columns
        symbols = [first.table.symbols[code] for code in first.table.installed_codes()]
        require(b"a" * 8 in symbols, "the first column has no eight-byte symbol of a")
        lookups = [len(tokens) for tokens in first.tokens]
        require(lookups[0] == 320 and all(count == 128 for count in lookups[1:]),
                f"lookups of the first column's strings: {lookups}")
        require(len(second.strings[0]) == model.STRING_LIMIT, "the second column's first string is short")
        ring_beats = sum(-(-len(string) // model.BEAT_BYTES) for string in second.strings[1:10])
        require(ring_beats >= 256, f"the strings behind the long one take {ring_beats} ring beats")
        return (f"first column strings of {lookups[0]} and {lookups[1]} lookups, "
                f"{ring_beats} ring beats behind the second column's long string")

    return beats, check


def code_record_bytes(column):
    return sum(len(model.segment_bytes(model.code_bytes(tokens))) for tokens in column.tokens)


def ab_column():
    strings = [b"ab"] * 4096
    sample = model.pack_sample(strings)
    require(len(sample) == 3 * 2730, f"sample of {len(sample)} bytes")

    def check(engine):
        column = engine.columns[0]
        code = column.table.symbols.index(b"ab")
        require(all(tokens == [code] for tokens in column.tokens), "a string ab is not one code")
        size = code_record_bytes(column)
        require(size == 2 * len(strings), f"CODE record of {size} bytes")
        return f"4,096 strings ab in a CODE record of {size} bytes, one code each"

    return column_beats(0x0D00, sample, strings), check


def short_strings():
    generator = random.Random(1013)
    values = [b"red", b"green", b"blue", b"yellow", b"black", b"white", b"NULL", b"N/A", b"true", b"false",
              b"0", b"-1"]
    strings = [generator.choice(values) for _ in range(3000)]
    sample = model.pack_sample(strings)

    def check(engine):
        column = engine.columns[0]
        size = code_record_bytes(column)
        string_bytes = sum(len(string) for string in column.strings)
        single = sum(len(tokens) == 1 for tokens in column.tokens)
        require(single == len(strings), f"{len(strings) - single} strings take more than one code")
        return f"{len(strings)} strings of {string_bytes} bytes in a CODE record of {size} bytes"

    return column_beats(0x0E00, sample, strings), check


def empty_strings():
    # Fill the sample with 8,192 headers of empty strings, the longest header walk
    sample = model.pack_sample([b""] * model.SAMPLE_LIMIT)
    require(len(sample) == model.SAMPLE_LIMIT, "sample is not full")
    strings = [b"", b"a", b"empty"]

    def check(engine):
        require(engine.columns[0].table.size == 0, "empty strings gave a table")
        return "8,192 empty sample strings give an empty table"

    return column_beats(0x0F00, sample, strings), check


def sample_headers():
    generator = random.Random(1014)

    def exact(length):
        return text(generator, length).ljust(length, b".")

    # Put a two-byte header across the first beat boundary and another on cut 1 (byte 100 of 800)
    head = model.header(30) + exact(30)
    head += b"\x80\x42" + exact(0x42)
    require(len(head) == 99, f"second two-byte header at byte {len(head)}")
    rest = [exact(generator.randint(1, 40)) for _ in range(40)]
    body = b"\x80\x20" + exact(0x20) + model.pack_sample(rest, 800 - 99 - 34 - 10)
    tail = 800 - len(head) - len(body) - 1
    sample = head + body + model.header(tail) + exact(tail)
    require(len(sample) == 800, f"sample of {len(sample)} bytes")
    strings = rest[:20] + [b""]
    beats = column_beats(0x1001, sample, strings)

    # End a sample on the first byte of a two-byte header
    short_sample = sample[:len(sample) - tail - 1] + model.header(tail - 1) + sample[len(sample) - tail:-1]
    beats += column_beats(0x1002, short_sample + b"\x81", strings)

    def check(engine):
        cuts = model.cuts(sample, engine.lanes)
        require(cuts[1] == (99, 0), f"cut 1 at {cuts[1]}")
        flags = [column.error for column in engine.columns]
        require(flags == [0, 1], f"error flags {flags}")
        return f"cut 1 moved to byte 99, header at byte 31 across a beat, error flags {flags}"

    return beats, check


def mixed_segments():
    generator = random.Random(1015)

    # Give context 4 short strings while the other contexts hold long repeated text, which later
    # rounds cover with few long symbols. Context 4 then runs alone in its lane for most of a round.
    pattern = b"abcdefgh" * 1024

    # Start context 1 on the header of a string of 2,051 bytes, whose length has bit 11 set
    sample = model.pack_sample([pattern[:1022], pattern[3:2054], pattern[5:1022]])
    short = [generator.choice([b"qz", b"xw", b"jk", b"mv"]) for _ in range(341)]
    sample += model.pack_sample(short) + model.header(0)
    sample += model.pack_sample([pattern[:3070]])
    require(len(sample) == model.SAMPLE_LIMIT, f"sample of {len(sample)} bytes")
    require(model.cuts(sample, 2)[1] == (1024, 0), "context 1 does not start on a header")
    strings = short[:40] + [pattern[:100], b"zq", b"qzqz"]

    def check(engine):
        table = engine.columns[0].table
        crossing = [symbol for symbol in table.symbols if b"zx" in symbol or b"zq" in symbol or b"wq" in symbol]
        require(not crossing, f"symbols across strings {crossing}")
        return f"{table.size} symbols, none across the short strings of context 4"

    return column_beats(0x1100, sample, strings), check


def empty_after_moved():
    generator = random.Random(1016)

    def exact(length):
        return text(generator, length).ljust(length, b".")

    # Leave cut 1 of an 800-byte sample (byte 100) on the second byte of a two-byte header
    head = model.header(97) + exact(97) + model.header(0)
    head += b"\x80\xc8" + exact(200)
    rest = [exact(generator.randint(1, 40)) for _ in range(30)]
    body = model.pack_sample(rest, 800 - len(head) - 40)
    tail = 800 - len(head) - len(body) - 1
    sample = head + body + model.header(tail) + exact(tail)
    require(len(sample) == 800, f"sample of {len(sample)} bytes")
    beats = column_beats(0x1201, sample, rest[:10])

    # Follow it with an empty sample, whose build must not reuse the moved cut
    beats += column_beats(0x1202, b"", [b"ab", b"", exact(30)])

    def check(engine):
        cuts = model.cuts(sample, engine.lanes)
        require(cuts[1] == (99, 0), f"cut 1 at {cuts[1]}")
        require(engine.columns[1].table.size == 0, "the empty sample gave a table")
        return "cut 1 moved to byte 99, then an empty sample builds an empty table"

    return beats, check


def segment_bounds(lanes):
    contexts = 4 * lanes
    return [(k * model.SAMPLE_LIMIT // contexts, (k + 1) * model.SAMPLE_LIMIT // contexts) for k in range(contexts)]


def header_runs(lanes):
    generator = random.Random(1017)

    # Start a run of empty strings after 1 + 8k string bytes in segment k, so that the runs of the
    # segments fall at different token numbers, and fill each segment with one more string
    bounds = segment_bounds(lanes)
    sample = bytearray()
    for k, (start, end) in enumerate(bounds):
        first = model.header(1 + 8 * k) + random_bytes(generator, 1 + 8 * k)
        last = 59 + 8 * (len(bounds) - 1 - k)
        last_header = model.header(last)
        runs = end - start - len(first) - len(last_header) - last
        sample += first + b"\x00" * runs + last_header + random_bytes(generator, last)
    sample = bytes(sample)
    require(len(sample) == model.SAMPLE_LIMIT, f"sample of {len(sample)} bytes")
    require(model.cuts(sample, lanes) == [(start, 0) for start, _ in bounds], "a cut is not on a header")
    strings = [b"", b"run", random_bytes(generator, 40)]

    def check(engine):
        count = len(model.sample_strings(sample)[0])
        return f"{count} sample strings, runs of empty strings at a different token number in each segment"

    return column_beats(0x1300, sample, strings), check


def empty_run(lanes):
    generator = random.Random(1018)

    # Fill every segment but the last with empty strings and the last with one string, which one
    # context then encodes alone
    last_start = segment_bounds(lanes)[-1][0]
    string = random_bytes(generator, model.SAMPLE_LIMIT - last_start - 2)
    sample = b"\x00" * last_start + model.header(len(string)) + string
    require(len(sample) == model.SAMPLE_LIMIT, f"sample of {len(sample)} bytes")
    strings = [string[:100], b"", string[500:520]]

    def check(engine):
        return f"{last_start} empty strings, then one string of {len(string)} bytes"

    return column_beats(0x1400, sample, strings), check


def empty_straddle(lanes):
    generator = random.Random(1020)

    # Repeat six one-byte and one two-byte empty header from byte 1, so that every two-byte header
    # crosses an eight-byte boundary and every fourth a ring beat, then fill the last segment with
    # one string
    last_start = segment_bounds(lanes)[-1][0]
    units = (last_start - 1) // 8
    front = b"\x00" + (b"\x00" * 6 + b"\x80\x00") * units
    front += b"\x00" * (last_start - len(front))
    string = random_bytes(generator, model.SAMPLE_LIMIT - last_start - 2)
    sample = front + model.header(len(string)) + string
    require(len(sample) == model.SAMPLE_LIMIT, f"sample of {len(sample)} bytes")
    strings = [string[:50], b"", string[200:230]]

    def check(engine):
        return f"{units} two-byte and {last_start - 2 * units} one-byte empty strings, then one string"

    return column_beats(0x1600, sample, strings), check


EMPTY_RUNS = (b"", b"\x00" * 8, b"", b"\x80\x00" * 4)


def header_stagger(lanes):
    generator = random.Random(1019)

    # Give segment k a block of short strings at token numbers k h to (k + 1) h, so that one segment
    # is always in its block: one-byte strings in even segments, and in odd ones one-byte strings
    # each after eight bytes of empty strings, with one-byte and two-byte headers in turn. Random
    # strings fill the rest.
    bounds = segment_bounds(lanes)
    block = (bounds[0][1] - 4) // (len(bounds) + 9)
    sample = bytearray()
    for k, (start, end) in enumerate(bounds):
        part = bytearray()
        if k > 0:
            part += model.header(k * block) + random_bytes(generator, k * block)
        for _ in range(block):
            part += EMPTY_RUNS[k % 4] + model.header(1) + random_bytes(generator, 1)
        room = end - start - len(part)
        last = room - len(model.header(room - 1))
        part += model.header(last) + random_bytes(generator, last)
        require(len(part) == end - start, f"segment {k} of {len(part)} bytes")
        sample += part
    sample = bytes(sample)
    strings = [b"x", b"", random_bytes(generator, 30)]

    def check(engine):
        count = len(model.sample_strings(sample)[0])
        return f"{count} sample strings, blocks of {block} short strings staggered over the segments"

    return column_beats(0x1500, sample, strings), check


def walk_worst(lanes):
    generator = random.Random(1021)

    # Put one string in the last segment, empty strings in the one before, and empty strings each
    # followed by a one-byte string in the rest, which take the walk two cycles a byte
    bounds = segment_bounds(lanes)
    front = bytearray()
    while len(front) + 3 <= bounds[-2][0]:
        front += b"\x00" + model.header(1) + random_bytes(generator, 1)
    front += b"\x00" * (bounds[-1][0] - len(front))
    string = random_bytes(generator, model.SAMPLE_LIMIT - len(front) - 2)
    sample = bytes(front) + model.header(len(string)) + string
    require(len(sample) == model.SAMPLE_LIMIT, f"sample of {len(sample)} bytes")
    strings = [string[:60], b"", b"\x00\x01"]

    def check(engine):
        count = len(model.sample_strings(sample)[0])
        return f"{count} sample strings, the last of {len(string)} bytes"

    return column_beats(0x1700, sample, strings), check


def empty_groups(lanes, identifier, seed, group):
    generator = random.Random(seed)

    # Repeat an eight-byte group of empty strings in every segment but the last, and fill the last
    # with one string, which one context then encodes alone
    last_start = segment_bounds(lanes)[-1][0]
    front = group * (last_start // len(group)) + b"\x00" * (last_start % len(group))
    string = random_bytes(generator, model.SAMPLE_LIMIT - last_start - 2)
    sample = front + model.header(len(string)) + string
    require(len(sample) == model.SAMPLE_LIMIT, f"sample of {len(sample)} bytes")
    strings = [string[:40], b"", b"\x80\x00"]

    def check(engine):
        count = len(model.sample_strings(sample)[0])
        return f"{count - 1} empty strings, then one string of {len(string)} bytes"

    return column_beats(identifier, sample, strings), check


def empty_odd(lanes):
    # Put two-byte empty headers at bytes 1, 3 and 5 of each group, between one-byte ones
    return empty_groups(lanes, 0x1800, 1022, b"\x00" + b"\x80\x00" * 3 + b"\x00")


def empty_even(lanes):
    # Put two-byte empty headers at bytes 0, 2, 4 and 6 of each group
    return empty_groups(lanes, 0x1900, 1023, b"\x80\x00" * 4)


def staggered_runs(lanes, identifier, seed, run_byte):
    generator = random.Random(seed)

    # Put 5k one-byte strings and then a run of empty strings to the end of segment k, for every
    # segment but the last, so that the runs start at token numbers 0, 5, 10 and so on, and fill
    # the last segment with one string. A run that would end on a 0x80 ends on 0x00, so that no
    # cut falls inside a two-byte header.
    bounds = segment_bounds(lanes)
    sample = bytearray()
    for k, (start, end) in enumerate(bounds[:-1]):
        for _ in range(5 * k):
            sample += model.header(1) + random_bytes(generator, 1)
        run_start = len(sample)
        sample += bytes(run_byte(address, address - run_start) for address in range(run_start, end))
        if sample[-1] == 0x80:
            sample[-1] = 0x00
    return last_string_set(identifier, generator, sample, lanes,
                           "runs of empty strings at token numbers 0, 5, 10 and so on")


def last_string_set(identifier, generator, sample, lanes, note):
    # Fill the last segment with one string, hold every cut on a segment bound, and send the
    # sample with one string to encode
    bounds = segment_bounds(lanes)
    string = random_bytes(generator, model.SAMPLE_LIMIT - bounds[-1][0] - 2)
    sample = bytes(sample + model.header(len(string)) + string)
    require(len(sample) == model.SAMPLE_LIMIT, f"sample of {len(sample)} bytes")
    require(model.cuts(sample, lanes) == [(start, 0) for start, _ in bounds], "a cut is not on a header")

    def check(engine):
        count = len(model.sample_strings(sample)[0])
        return f"{count} sample strings, {note}"

    return column_beats(identifier, sample, [b"x"]), check


RUN_GROUP = b"\x80\x00\x80\x00\x80\x00\x00"


def run_stagger(lanes):
    # Runs of three two-byte and one one-byte empty header in turn, seven bytes a group
    return staggered_runs(lanes, 0x1A00, 1024, lambda address, offset: RUN_GROUP[offset % len(RUN_GROUP)])


def run_straddle(lanes):
    # Runs with a two-byte empty header across each aligned eight bytes and one-byte ones between
    return staggered_runs(lanes, 0x1B00, 1025, lambda address, offset: 0x80 if address % 8 == 7 else 0x00)


def run_beats(lanes):
    generator = random.Random(1026)

    # Repeat two ring beats of empty strings and a beat that starts with a one-byte string and
    # ends in empty strings, so that each run ends on a beat boundary before a string's header,
    # and the lanes, all passing runs, wait on the ring for the next beat
    pattern = bytearray(96)
    sample = bytearray()
    while len(sample) < model.SAMPLE_LIMIT:
        pattern[64] = 0x01
        pattern[65] = generator.randrange(256)
        sample += pattern
    sample = bytes(sample[:model.SAMPLE_LIMIT])
    strings = [b"\x00" * 40, b"", b"abc"]

    def check(engine):
        count = len(model.sample_strings(sample)[0])
        return f"{count} sample strings, runs of empty strings ending on ring beat boundaries"

    return column_beats(0x1C00, sample, strings), check


def run_mixed(lanes):
    generator = random.Random(1027)

    # Give the first two contexts of each lane runs of empty strings that end on a ring beat boundary
    # before a one-byte string and a 40-byte string that crosses into the next beat, and the other
    # two one string each, so that a context in a run waits on the ring while its neighbours hold
    # their beats, and a run passed too far reads headers inside the 40-byte string
    bounds = segment_bounds(lanes)
    pattern = bytearray(128)
    sample = bytearray()
    for k, (start, end) in enumerate(bounds):
        if k % 4 < 2:
            for address in range(start, end):
                place = address % 128
                if place == 0:
                    pattern[64:107] = b"\x01" + random_bytes(generator, 1) + b"\x28" + random_bytes(generator, 40)
                sample.append(pattern[place])
        else:
            length = end - start - 2
            sample += model.header(length) + random_bytes(generator, length)
    sample = bytes(sample)
    require(len(sample) == model.SAMPLE_LIMIT, f"sample of {len(sample)} bytes")
    strings = [b"\x01" * 20, b"", b"q"]

    def check(engine):
        count = len(model.sample_strings(sample)[0])
        return f"{count} sample strings, runs ending on beat boundaries beside one string a segment"

    return column_beats(0x1D00, sample, strings), check


def run_lengths(lanes):
    generator = random.Random(1028)

    # Put runs of every length from 1 to 72 bytes between one-byte strings, of one-byte headers, and
    # at every third length of two-byte headers with one one-byte header where the length is odd,
    # so that a run ends at every place of a header slot's reach
    sample = bytearray()
    length = 0
    while len(sample) < model.SAMPLE_LIMIT - 80:
        length = length % 72 + 1
        run = b"\x00" * length if length % 3 else b"\x80\x00" * (length // 2) + b"\x00" * (length % 2)
        sample += model.header(1) + random_bytes(generator, 1) + run
    sample += b"\x00" * (model.SAMPLE_LIMIT - len(sample))
    sample = bytes(sample)
    strings = [b"\x00\x01", b"", b"run"]

    def check(engine):
        count = len(model.sample_strings(sample)[0])
        return f"{count} sample strings, runs of 1 to 72 bytes between one-byte strings"

    return column_beats(0x1E00, sample, strings), check


def unit_gaps(lanes):
    # UNIT_GAPS_SEED picks other random bytes for the same layout (scripts/unit_gaps_sweep.sh)
    generator = random.Random(int(os.environ.get("UNIT_GAPS_SEED", "1029")))

    # Fill every segment but the last with units of a one-byte string and fifteen bytes of empty
    # strings, where a one-byte header at an address 7 mod 8 with another after it becomes a
    # two-byte header across the aligned boundary. Segment k starts with one string, behind a
    # two-byte header, as long as the units of the segments before it, so that its units stand
    # at the token numbers after theirs, and ends with a string that fills it. Each unit's slots
    # without a token (a header beyond the window of the slot before it) are then waited on one
    # after another. The last segment holds one string.
    unit_bytes = 17
    bounds = segment_bounds(lanes)
    sample = bytearray()
    units_before = 0
    for start, end in bounds[:-1]:
        if units_before:
            sample += bytes([0x80 | units_before >> 8, units_before & 0xFF]) + random_bytes(generator, units_before)
        units, rest = divmod(end - len(sample), unit_bytes)
        if rest == 0:
            units, rest = units - 1, unit_bytes
        for _ in range(units):
            sample += model.header(1) + random_bytes(generator, 1)
            run_start = len(sample)
            sample += bytes(0x80 if address % 8 == 7 and address + 1 < run_start + 15 else 0x00
                            for address in range(run_start, run_start + 15))
        sample += model.header(rest - 1) + random_bytes(generator, rest - 1)
        units_before += units
    return last_string_set(0x1E00, generator, sample, lanes,
                           "units of a one-byte string and fifteen bytes of empty strings")


def one_segment():
    generator = random.Random(1017)

    # Send strings of one segment each, so that the rate is the reorder store's
    sample = model.pack_sample(text_strings(generator, 200, 1, 16), 2000)
    short = [text(generator, generator.randint(0, 3)) for _ in range(2000)]
    strings = [b""] * 3000 + short

    def check(engine):
        sizes = [len(model.segment_bytes(model.code_bytes(tokens))) for tokens in engine.columns[0].tokens]
        require(max(sizes) <= model.SEGMENT_BYTES + 1, f"a string takes {max(sizes)} CODE bytes")
        return f"{len(strings)} strings of one segment each, CODE record of {sum(sizes)} bytes"

    return column_beats(0x1300, sample, strings), check


def empty_last(payload, user):
    beats = model.stream_beats(payload, user)
    last = beats[-1]
    beats[-1] = model.Beat(last.data, last.keep, last.user, 0)
    return beats + [model.Beat(0, 0, user, 1)]


def empty_last_beat():
    generator = random.Random(1018)
    strings = text_strings(generator, 40, 8, 48)

    # End a full SAMPLE with a beat that carries no byte
    sample = model.pack_sample([text(generator, model.SAMPLE_LIMIT - 2)])
    require(len(sample) == model.SAMPLE_LIMIT, "sample is not full")
    beats = model.column_packet(0x1401)
    beats += empty_last(sample, model.SAMPLE)
    for string in strings[:8]:
        beats += model.string_packet(string)
    beats += model.end_packet()

    # End a full STRING the same way, among others. The long strings repeat a phrase that the
    # table covers with long symbols, to keep their lookups few.
    phrase = text(generator, 64)
    small_sample = model.pack_sample([phrase * 4] + strings, 700)
    long_string = (phrase * 140)[:model.STRING_LIMIT]
    require(len(long_string) == model.STRING_LIMIT, "long string is short")
    beats += model.column_packet(0x1402)
    beats += model.sample_packet(small_sample)
    for string in strings[8:12]:
        beats += model.string_packet(string)
    beats += empty_last(long_string, model.STRING)
    for string in strings[12:16]:
        beats += model.string_packet(string)
    beats += model.end_packet()

    # Put one byte past the limit in the last beat of a STRING
    over_string = (phrase * 140)[:model.STRING_LIMIT + 1]
    beats += column_beats(0x1403, small_sample, strings[16:20] + [over_string] + strings[20:24])

    def check(engine):
        flags = [column.error for column in engine.columns]
        require(flags == [0, 0, 1], f"error flags {flags}")
        require(len(engine.columns[0].sample) == model.SAMPLE_LIMIT, "sample not kept whole")
        require(engine.columns[1].strings[4] == long_string, "long string not kept whole")
        require(engine.columns[2].strings[4] == over_string[:model.STRING_LIMIT], "string not cut to 8,192 bytes")
        return f"error flags {flags}, one 8,192-byte SAMPLE and STRING each closed by an empty beat"

    return beats, check


SETS = (
    ("workload", workload),
    ("long64", long64),
    ("long1k", long1k),
    ("one_string", one_string),
    ("two_strings", two_strings),
    ("one_byte", one_byte),
    ("trailing_zero", trailing_zero),
    ("lengths", lengths),
    ("columns", columns),
    ("errors", errors),
    ("small", small),
    ("credit_stall", credit_stall),
    ("ring_reuse", ring_reuse),
    ("ab_column", ab_column),
    ("short_strings", short_strings),
    ("empty_strings", empty_strings),
    ("sample_headers", sample_headers),
    ("mixed_segments", mixed_segments),
    ("empty_after_moved", empty_after_moved),
    ("header_runs", header_runs),
    ("empty_run", empty_run),
    ("header_stagger", header_stagger),
    ("empty_straddle", empty_straddle),
    ("walk_worst", walk_worst),
    ("empty_odd", empty_odd),
    ("empty_even", empty_even),
    ("run_stagger", run_stagger),
    ("run_straddle", run_straddle),
    ("run_beats", run_beats),
    ("run_mixed", run_mixed),
    ("run_lengths", run_lengths),
    ("one_segment", one_segment),
    ("empty_last_beat", empty_last_beat),
)

# Sets that the bench does not run, written only when named (scripts/unit_gaps_sweep.sh)
NAMED_SETS = (
    ("unit_gaps", unit_gaps),
)


# Writer

def write_lines(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        handle.write("\n".join(lines) + "\n")


def write_set(directory, name, make, lanes):
    # A set laid out by segments takes the lane count
    beats, check = make(lanes) if inspect.signature(make).parameters else make()
    engine = model.Engine(lanes)
    engine.run(beats)

    # Check the decoder and the line format against the model
    model.round_trip(engine)
    input_lines = model.format_lines(beats)
    output_lines = model.format_lines(engine.output)
    require(model.parse_lines(input_lines) == beats, "input lines do not read back")
    require(model.parse_lines(output_lines) == engine.output, "output lines do not read back")
    note = check(engine) if check else ""

    # Write the files
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    generated = f"Generated by {COMMAND} (reference model model/sce_model.py, LANES {lanes}); do not edit"
    write_lines(os.path.join(path, "input.hex"), "// " + generated, input_lines)
    write_lines(os.path.join(path, "expected.hex"), "// " + generated, output_lines)
    lookups = sum(column.lookups for column in engine.columns)
    info = [f"columns {len(engine.columns)}", f"tokens {lookups}", f"beats_in {len(beats)}",
            f"beats_out {len(engine.output)}", f"lanes {lanes}"]
    write_lines(os.path.join(path, "info.txt"), "# " + generated, info)

    # Report tables, tokens and compression
    print(f"set {name}: {len(engine.columns)} columns, {lookups} tokens, "
          f"{len(beats)} beats in, {len(engine.output)} beats out, round trip passed")
    for column in engine.columns:
        table = column.table
        string_bytes = sum(len(string) for string in column.strings)
        sequence = sum(len(model.code_bytes(tokens)) for tokens in column.tokens)
        record = sum(len(model.segment_bytes(model.code_bytes(tokens))) for tokens in column.tokens)
        ratio = f"{string_bytes / record:.2f}" if record else "-"
        print(f"  column {column.identifier:#06x}: sample {len(column.sample)} bytes, table {table.size} symbols "
              f"({len(table.dropped_codes())} left out of the lane tables), {len(column.strings)} strings, "
              f"{string_bytes} bytes, {column.lookups} tokens, {sequence} code bytes, {record} CODE bytes, "
              f"compression {ratio}, error {column.error}")
    if note:
        print(f"  check: {note}")
    return engine


def folder_size(directory):
    total = 0
    for base, _, files in os.walk(directory):
        total += sum(os.path.getsize(os.path.join(base, name)) for name in files)
    return total


def main():
    parser = argparse.ArgumentParser(description="Write the test vector sets from the reference model.")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("sets", nargs="*", help="names of the sets to write (default: every set that the bench runs)")
    arguments = parser.parse_args()

    names = arguments.sets or [name for name, _ in SETS]
    unknown = set(names) - {name for name, _ in SETS + NAMED_SETS}
    if unknown:
        parser.error(f"unknown sets: {', '.join(sorted(unknown))}")
    for name, make in SETS + NAMED_SETS:
        if name in names:
            write_set(arguments.output, name, make, arguments.lanes)

    size = folder_size(arguments.output)
    print(f"{os.path.relpath(arguments.output, ROOT)}: {size} bytes in all sets")
    require(size <= SIZE_LIMIT, f"vector sets take {size} bytes, above {SIZE_LIMIT}")


if __name__ == "__main__":
    try:
        main()
    except (CaseError, model.DecodeError, model.StimulusError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
