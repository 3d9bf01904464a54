#!/usr/bin/env python3
"""olbia_spe reference model"""

import argparse
import json
import sys
from dataclasses import dataclass, field

CHANNELS_PER_BANK = 8
TILE_WORDS = 512

ERROR_BITS = {
    "channel": 0,
    "tile_length": 1,
    "column_split": 2,
    "column_count": 3,
    "shift": 4,
    "pixel_length": 5,
    "param_length": 6,
    "start_overrun": 7,
    "ring_frame": 8,
}


class ModelError(Exception):
    pass


def error_mask(*names):
    mask = 0
    for name in names:
        mask |= 1 << ERROR_BITS[name]
    return mask


def error_names(mask):
    return [name for name, bit in ERROR_BITS.items() if mask >> bit & 1]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


# Word formats

def pack_pair(weight, channel, last):
    return (weight & 0xFF) | (channel & 0x3F) << 8 | (1 << 14 if last else 0)


def unpack_pair(pair):
    return wrap(pair & 0xFF, 8), pair >> 8 & 0x3F, pair >> 14 & 1


def pack_weight_word(pairs):
    if len(pairs) > 4:
        raise ModelError("a weight word holds four pairs")
    word = 0
    for index, pair in enumerate(pairs):
        word |= (pair & 0xFFFF) << (16 * index)
    return word


def encode_column(entries):
    """Pack one column, a list of (weight, channel), into weight words."""
    if not entries:
        entries = [(0, 0)]
    pairs = [pack_pair(weight, channel, index == len(entries) - 1)
             for index, (weight, channel) in enumerate(entries)]
    return [pack_weight_word(pairs[start:start + 4]) for start in range(0, len(pairs), 4)]


def encode_columns(columns):
    words = []
    for entries in columns:
        words.extend(encode_column(entries))
    return words


def pack_parameter(bias, scale, shift, zero_point):
    return ((bias & 0xFFFFFF) | (scale & 0xFFFF) << 24 | (shift & 0x3F) << 40
            | (zero_point & 0xFF) << 46)


def unpack_parameter(word):
    return (wrap(word & 0xFFFFFF, 24), word >> 24 & 0xFFFF, word >> 40 & 0x3F,
            wrap(word >> 46 & 0xFF, 8))


def pack_activation(pixels):
    word = 0
    for index, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * index)
    return word


def unpack_activation(word):
    return [wrap(word >> (8 * index) & 0xFF, 8) for index in range(4)]


def shift_legal(shift):
    return 1 <= shift <= 39


# Requantization

def requantize(accumulator, parameter):
    bias, scale, shift, zero_point = unpack_parameter(parameter)
    if not shift_legal(shift):
        return zero_point
    total = wrap(accumulator + bias, 24)
    product = wrap(total * scale, 40)
    rounded = wrap(product + (1 << (shift - 1)), 41) >> shift
    return saturate(rounded + zero_point, -128, 127)


# Layer description and results

@dataclass
class Layer:
    channels_in: int
    channels_out: int
    parameters: list
    pixel_groups: list
    tiles: list

    @property
    def pixel_group_count(self):
        return len(self.pixel_groups)


@dataclass
class Beat:
    data: object
    user: int
    last: bool

    def known(self):
        return self.data is not None


@dataclass
class Result:
    passes: list = field(default_factory=list)
    errors: int = 0

    def beats(self):
        return [beat for beats in self.passes for beat in beats]


def group_widths(channels_out, channels_per_bank):
    group_size = 4 * channels_per_bank
    return [min(group_size, channels_out - base) for base in range(0, channels_out, group_size)]


def check_shape(layer):
    if not 1 <= layer.channels_in <= 256:
        raise ModelError(f"N = {layer.channels_in} is outside 1 to 256")
    if not 1 <= layer.channels_out <= 256:
        raise ModelError(f"K = {layer.channels_out} is outside 1 to 256")
    if not 1 <= layer.pixel_group_count <= 65536:
        raise ModelError(f"P = {layer.pixel_group_count} is outside 1 to 65,536")
    if not layer.parameters:
        raise ModelError("a parameter block holds at least one word")
    for group in layer.pixel_groups:
        if not 1 <= len(group) <= 256:
            raise ModelError("a pixel group holds 1 to 256 words")
    for tile in layer.tiles:
        if not tile:
            raise ModelError("a weight tile holds at least one word")


def accumulate_group(layer, tiles, activations, width):
    """Run one pass's slices and return (accumulators, errors); None marks an unknown sum."""
    accumulators = [[0] * 4 for _ in range(width)]
    known = [True] * width
    errors = 0
    column = 0

    while column < layer.channels_in:
        if not tiles:
            raise ModelError("the weight stream ends before a group is complete")
        tile = tiles.pop(0)

        # Drop words past the tile limit
        words = tile[:TILE_WORDS]
        if len(tile) > TILE_WORDS:
            errors |= error_mask("tile_length")

        column_open = False
        for word in words:
            beyond = column >= layer.channels_in
            if beyond:
                errors |= error_mask("column_count")
            ended = False
            for lane in range(4):
                weight, channel, last = unpack_pair(word >> (16 * lane) & 0xFFFF)
                if weight != 0 and not beyond:
                    if channel >= width:
                        errors |= error_mask("channel")
                    elif column >= len(activations):
                        known[channel] = False
                    else:
                        pixels = unpack_activation(activations[column])
                        for pixel in range(4):
                            accumulators[channel][pixel] += weight * pixels[pixel]
                if last:
                    ended = True
                    break
            if ended:
                column += 1
            column_open = not ended

        # A split column continues into the next slice of the group
        if column_open:
            errors |= error_mask("column_split")

    result = []
    for channel in range(width):
        if known[channel]:
            result.append([wrap(value, 24) for value in accumulators[channel]])
        else:
            result.append(None)
    return result, errors


def run_layer(layer, channels_per_bank=CHANNELS_PER_BANK):
    check_shape(layer)
    result = Result()
    widths = group_widths(layer.channels_out, channels_per_bank)
    group_size = 4 * channels_per_bank
    tiles = [list(tile) for tile in layer.tiles]

    # Check the parameter block as it is taken
    if len(layer.parameters) != layer.channels_out:
        result.errors |= error_mask("param_length")
    for word in layer.parameters:
        if not shift_legal(unpack_parameter(word)[2]):
            result.errors |= error_mask("shift")

    for activations in layer.pixel_groups:
        if len(activations) != layer.channels_in:
            result.errors |= error_mask("pixel_length")

        for group, width in enumerate(widths):
            accumulators, errors = accumulate_group(layer, tiles, activations, width)
            result.errors |= errors

            # Drain two beats a channel, pixel pair 0 first
            beats = []
            for channel in range(width):
                layer_channel = group * group_size + channel
                parameter = None
                if layer_channel < len(layer.parameters):
                    parameter = layer.parameters[layer_channel]
                for pixel_pair in range(2):
                    data = None
                    if parameter is not None and accumulators[channel] is not None:
                        low = requantize(accumulators[channel][2 * pixel_pair], parameter)
                        high = requantize(accumulators[channel][2 * pixel_pair + 1], parameter)
                        data = (low & 0xFF) | (high & 0xFF) << 8
                    beats.append(Beat(data, layer_channel | pixel_pair << 8, False))
            beats[-1].last = True
            result.passes.append(beats)

    if tiles:
        raise ModelError(f"{len(tiles)} weight tiles are left over after the layer")
    return result


def run_layers(layers, channels_per_bank=CHANNELS_PER_BANK, start_overrun=False, ring_frame=False):
    total = Result()
    for layer in layers:
        result = run_layer(layer, channels_per_bank)
        total.passes.extend(result.passes)
        total.errors |= result.errors
    if start_overrun:
        total.errors |= error_mask("start_overrun")
    if ring_frame:
        total.errors |= error_mask("ring_frame")
    return total


# Command line

def parse_word(value):
    return int(value, 16) if isinstance(value, str) else int(value)


def layer_from_json(item):
    return Layer(
        channels_in=int(item["N"]),
        channels_out=int(item["K"]),
        parameters=[parse_word(word) for word in item["parameters"]],
        pixel_groups=[[parse_word(word) for word in group] for group in item["pixel_groups"]],
        tiles=[[parse_word(word) for word in tile] for tile in item["tiles"]],
    )


def main():
    parser = argparse.ArgumentParser(description="olbia_spe reference model")
    parser.add_argument("layers", help="JSON file with channels_per_bank, layers and ring events")
    arguments = parser.parse_args()

    with open(arguments.layers) as handle:
        description = json.load(handle)
    layers = [layer_from_json(item) for item in description["layers"]]
    try:
        result = run_layers(layers,
                            int(description.get("channels_per_bank", CHANNELS_PER_BANK)),
                            bool(description.get("start_overrun", False)),
                            bool(description.get("ring_frame", False)))
    except ModelError as problem:
        print(f"model error: {problem}", file=sys.stderr)
        return 1

    for pass_index, beats in enumerate(result.passes):
        for beat_index, beat in enumerate(beats):
            data = "xxxx" if beat.data is None else f"{beat.data:04x}"
            print(f"pass {pass_index} beat {beat_index} data {data} user {beat.user:03x} last {int(beat.last)}")
    print(f"errors {result.errors:03x} {' '.join(error_names(result.errors))}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
