"""The decoder model with one datapath fault, to show that a check can fail."""

from model.decoder import Arithmetic, wrap


class AccumulatorBitHigh(Arithmetic):
    # butterfly accumulator loads with bit 23 at one
    def partial(self, value):
        return wrap(value | (1 << 23), 36)


class MiddleSliceBitFlipped(Arithmetic):
    # interpolator product slice by mu[3:2], bit 14 inverted in the sum
    def horner_sum(self, low, middle, high, coefficient, last):
        return super().horner_sum(low, wrap(middle ^ (1 << 14), 21), high, coefficient, last)


class CrossProductBitHigh(Arithmetic):
    # second product of the cross spectrum's real part, bit 5 held at one
    def cross_sum(self, left, right):
        return super().cross_sum(left, right | (1 << 5))


class TwiddleIndexFlipped(Arithmetic):
    # twiddle table read with index bit 1 inverted
    def table(self, index):
        return super().table(index ^ 2)


FAULTS = {
    "accumulator": AccumulatorBitHigh(),
    "middle": MiddleSliceBitFlipped(),
    "cross": CrossProductBitHigh(),
    "twiddle": TwiddleIndexFlipped(),
}
