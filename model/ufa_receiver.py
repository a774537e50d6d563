from dataclasses import dataclass, field

from ufa_model import OVERHEAD, HEADER_BYTES, TRAILER_BYTES, OPEN_MIN_BASE, crc32, unpack_header, symbol_words


@dataclass
class Fragment:
    sequence: int
    frame_id: int
    offset: int
    length: int
    last: int
    priority: int
    replay: bool
    symbol: int
    position: int


@dataclass
class PartialFrame:
    priority: int
    pieces: dict = field(default_factory=dict)
    end: int = None


class Receiver:
    def __init__(self, open_min=OPEN_MIN_BASE):
        self.open_min = open_min
        self.symbols = 0
        self.fragments = []
        self.sequences = []
        self.first_copy = {}
        self.replays = 0
        self.pad_bytes = 0
        self.symbol_bytes = []
        self.errors = []
        self.partial = {}
        self.frames = {}
        self.frame_order = []

    def error(self, text):
        self.errors.append(f"symbol {self.symbols}: {text}")

    # BURST FRAMING
    def burst(self, words, capacity):
        count = symbol_words(capacity)
        if not words:
            self.errors.append("empty burst")
            return
        if len(words) % count:
            self.errors.append(f"burst of {len(words)} words is not whole symbols of {count} words")
            return
        for start in range(0, len(words), count):
            chunk = words[start:start + count]
            last_symbol = start + count == len(words)
            for index, (sos, eob, _) in enumerate(chunk):
                if sos != int(index == 0):
                    self.error(f"word {index} sos {sos}")
                if eob != int(last_symbol and index == count - 1):
                    self.error(f"word {index} eob {eob}")
            data = b"".join(word[2].to_bytes(8, "little") for word in chunk)
            if any(data[capacity:]):
                self.error("nonzero lane beyond the capacity")
            self.symbol(data[:capacity])

    # SYMBOL WALK
    def symbol(self, data):
        position = 0
        while len(data) - position > OVERHEAD:
            header = data[position:position + HEADER_BYTES]
            fields = unpack_header(header)
            length = fields["length"]
            if not fields["crc_ok"] or length == 0 or OVERHEAD + length > len(data) - position:
                break

            if len(data) - position < self.open_min:
                self.error(f"fragment at byte {position} opened with {len(data) - position} bytes left")
            end = position + OVERHEAD + length
            payload = data[position + HEADER_BYTES:end - TRAILER_BYTES]
            trailer = int.from_bytes(data[end - TRAILER_BYTES:end], "little")
            if fields["reserved"]:
                self.error(f"reserved header bits set at byte {position}")
            if crc32(header + payload) != trailer:
                self.error(f"CRC-32 mismatch at byte {position}, sequence {fields['sequence']:03x}")
            else:
                self._accept(fields, data[position:end], payload, position)
            position = end

        self._pad(data[position:], position)
        self.symbol_bytes.append(len(data))
        self.symbols += 1

    def _pad(self, pad, start):
        self.pad_bytes += len(pad)
        if any(pad):
            self.error(f"nonzero pad from byte {start}")

        # no header may be found anywhere in pad
        for offset in range(len(pad) - OVERHEAD):
            fields = unpack_header(pad[offset:offset + HEADER_BYTES])
            length = fields["length"]
            if fields["crc_ok"] and length and OVERHEAD + length <= len(pad) - offset:
                self.error(f"fragment header inside pad at byte {start + offset}")

    # REASSEMBLY
    def _accept(self, fields, raw, payload, position):
        sequence = fields["sequence"]
        replay = sequence in self.first_copy
        self.fragments.append(Fragment(sequence, fields["frame_id"], fields["offset"], fields["length"],
                                       fields["last"], fields["priority"], replay, self.symbols, position))
        if replay:
            self.replays += 1
            if self.first_copy[sequence] != raw:
                self.error(f"replay of sequence {sequence:03x} differs from its first copy")
            return
        self.first_copy[sequence] = raw
        self.sequences.append(sequence)

        frame_id = fields["frame_id"]
        if frame_id in self.frames:
            self.error(f"new fragment for finished frame {frame_id:03x}")
            return
        frame = self.partial.setdefault(frame_id, PartialFrame(fields["priority"]))
        if frame.priority != fields["priority"]:
            self.error(f"frame {frame_id:03x} changes priority")
        frame.pieces[fields["offset"]] = payload
        if fields["last"]:
            frame.end = fields["offset"] + fields["length"]
        self._complete(frame_id, frame)

    def _complete(self, frame_id, frame):
        if frame.end is None:
            return
        data = bytearray()
        for offset in sorted(frame.pieces):
            if offset != len(data):
                return
            data += frame.pieces[offset]
        if len(data) != frame.end:
            self.error(f"frame {frame_id:03x} has bytes beyond its last fragment")
            return
        self.frames[frame_id] = (frame.priority, bytes(data))
        self.frame_order.append(frame_id)
        del self.partial[frame_id]

    def summary(self):
        return {
            "symbols": self.symbols,
            "fragments": len(self.fragments),
            "sequences": len(self.sequences),
            "replays": self.replays,
            "pad_bytes": self.pad_bytes,
            "frames": len(self.frames),
            "incomplete_frames": len(self.partial),
            "errors": len(self.errors),
        }
