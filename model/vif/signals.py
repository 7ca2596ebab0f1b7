from dataclasses import dataclass, field, replace

import numpy as np

ADC_RATE = 54.0e6
X_RATE = 13.5e6
ADC_PER_X = 4
CENTRE_OFFSET = 2.625e6
ADC_BITS = 12


@dataclass(frozen=True)
class Carrier:
    kind: str                  # fm, am or nicam
    offset: float              # Hz above the vision carrier
    level_db: float            # relative to the vision carrier at sync tip
    deviation: float = 0.0     # FM peak deviation or AM depth
    tone: float = 0.0          # modulating tone in Hz


@dataclass(frozen=True)
class Standard:
    name: str
    index: int                 # STANDARD register value
    vision: float              # vision carrier after sampling, Hz
    positive: bool
    sync_share: float          # sync height over sync plus picture
    white: float               # carrier share at peak white
    sync_floor: float          # carrier share at sync tip, positive modulation
    video_bandwidth: float
    vestige_full: float
    vestige_zero: float
    subcarrier: float
    sound: tuple = ()

    @property
    def nco(self):
        return self.vision + CENTRE_OFFSET


PAL_SUBCARRIER = 4.43361875e6
NTSC_SUBCARRIER = 3.579545e6

# The mixer also leaves the image of the channel at minus twice the NCO
# frequency. Each vision carrier below puts that image into a stopband of a
# halfband (NCO at 13.5 MHz for the first, 6.75 or 20.25 MHz for the second),
# so no image is left in x.
STANDARDS = {
    'bg': Standard('bg', 0, 17.625e6, False, 0.3, 0.10, 0.0, 5.0e6, 0.75e6, 1.25e6,
                   PAL_SUBCARRIER,
                   (Carrier('fm', 5.5e6, -13.0, 50e3, 15e3),
                    Carrier('fm', 5.7421875e6, -20.0, 50e3, 21e3))),
    'dk': Standard('dk', 1, 17.625e6, False, 0.3, 0.10, 0.0, 6.0e6, 0.75e6, 1.25e6,
                   PAL_SUBCARRIER,
                   (Carrier('fm', 6.5e6, -10.0, 50e3, 15e3),
                    Carrier('nicam', 5.85e6, -20.0))),
    'i': Standard('i', 2, 10.875e6, False, 0.3, 0.20, 0.0, 5.5e6, 1.0e6, 1.25e6,
                  PAL_SUBCARRIER,
                  (Carrier('fm', 6.0e6, -10.0, 50e3, 15e3),
                   Carrier('nicam', 6.552e6, -20.0))),
    'l': Standard('l', 3, 10.875e6, True, 0.3, 1.0, 0.03, 6.0e6, 1.0e6, 1.25e6,
                  0.0,
                  (Carrier('am', 6.5e6, -10.0, 0.5, 12e3),
                   Carrier('nicam', 5.85e6, -27.0))),
    'mn': Standard('mn', 4, 4.125e6, False, 0.2857, 0.125, 0.0, 4.2e6, 0.75e6, 1.25e6,
                   NTSC_SUBCARRIER,
                   (Carrier('fm', 4.5e6, -10.0, 25e3, 15e3),)),
}


@dataclass(frozen=True)
class Timing:
    line_x: float = 128.0      # line length in x samples, may be fractional
    lines_per_field: int = 8
    sync_width: float = 16.0   # x samples at sync level
    burst_start: float = 19.0
    burst_length: float = 6.0
    active_start: float = 28.0
    active_end: float = 124.0
    broad_length: float = 96.0 # single broad pulse in each vertical sync line
    vsync_lines: int = 1
    equalizing_lines: int = 0  # lines of equalizing pulses before and after the broad pulses
    equalizing_width: float = 0.0
    test_line: int = 2
    bursts: tuple = (1.0e6, 3.0e6)   # frequencies of the two packets on the test line

    @property
    def line_adc(self):
        return self.line_x * ADC_PER_X


@dataclass(frozen=True)
class Scene:
    standard: Standard
    timing: Timing = field(default_factory=Timing)
    samples: int = 24000
    start: float = 0.0          # ADC sample of line 0 of field 0, may be negative
    level: float = 1150.0       # vision carrier at sync tip in ADC steps
    carrier_offset: float = 0.0 # Hz
    carrier_phase: float = 0.0  # turns
    overmodulation: float = 0.0 # composite level above peak white
    echo_gain: float = 0.0
    echo_delay: float = 0.0     # seconds
    echo_phase: float = 0.0     # turns
    noise: float = 0.0          # rms in ADC steps
    sound: bool = True
    seed: int = 1


def raised_edge(t, width):
    s = np.clip(t / width + 0.5, 0.0, 1.0)
    return 0.5 - 0.5 * np.cos(np.pi * s)


def sine_squared_pulse(t, half_width):
    s = np.clip(t / (2.0 * half_width), -0.5, 0.5)
    return np.cos(np.pi * s) ** 2


def test_line(position, timing, standard):
    # Bar, 2T pulse, staircase and a multiburst packet, all in composite units
    # where blanking is 0 and peak white is 1 - sync share.
    white = 1.0 - standard.sync_share
    t_x = 1.0 / X_RATE
    span = timing.active_end - timing.active_start
    u = (position - timing.active_start) / span
    edge = 2.0 * 100e-9 / t_x / span
    value = white * (raised_edge(u - 0.04, edge) - raised_edge(u - 0.26, edge))
    value += white * sine_squared_pulse((u - 0.34) * span * t_x, 200e-9)
    steps = np.floor(np.clip((u - 0.42) / 0.04, 0, 5))
    inside = (u >= 0.42) & (u < 0.66)
    value += np.where(inside, white * steps / 5.0, 0.0)
    burst = (u >= 0.70) & (u < 0.94)
    frequency = np.where(u < 0.82, timing.bursts[0], timing.bursts[1])
    phase = 2.0 * np.pi * frequency * (u - 0.70) * span * t_x
    value += np.where(burst, 0.5 * white + 0.3 * white * np.sin(phase), 0.0)
    return value


def picture_line(position, line, field_number, timing, standard, overmodulation):
    white = 1.0 - standard.sync_share
    t_x = 1.0 / X_RATE
    span = timing.active_end - timing.active_start
    u = (position - timing.active_start) / span
    ramp = white * np.clip(u, 0.0, 1.0)
    bars = white * (np.floor(np.clip(u, 0.0, 0.999) * 8.0) % 3) / 2.0
    slow = 0.5 * white + 0.35 * white * np.sin(2 * np.pi * (1.5 * u + 0.13 * line + 0.07 * field_number))
    value = [ramp, bars, slow][line % 3]
    if standard.subcarrier > 0.0:
        hue = 2.0 * np.pi * (0.2 * line + 0.1 * field_number)
        chroma = 0.12 * white * np.sin(2.0 * np.pi * standard.subcarrier * position * t_x + hue)
        value = value + np.where((u > 0.55) & (u < 0.8), chroma, 0.0)
    if overmodulation > 0.0 and line % 2 == 1:
        peak = (u > 0.3) & (u < 0.5)
        value = np.where(peak, white + overmodulation, value)
    return value


def composite(scene, count):
    """Composite video at the ADC rate. Blanking is 0, sync tip is minus the sync share."""
    standard = scene.standard
    timing = scene.timing
    sync = -standard.sync_share
    samples = np.arange(count) - scene.start
    line_number = np.floor(samples / timing.line_adc).astype(np.int64)
    position = (samples - line_number * timing.line_adc) / ADC_PER_X
    field_number = np.floor_divide(line_number, timing.lines_per_field)
    line_in_field = line_number - field_number * timing.lines_per_field
    edge = 2.0 * 100e-9 * X_RATE

    video = np.zeros(count)
    for line in np.unique(line_number):
        where = line_number == line
        p = position[where]
        field_index = int(field_number[where][0])
        row = int(line_in_field[where][0])

        def pulse(begin, end):
            return raised_edge(p - begin, edge) - raised_edge(p - end, edge)

        if timing.equalizing_lines:
            # BROADCAST VERTICAL INTERVAL
            half = timing.line_x / 2
            first = timing.equalizing_lines
            last = first + timing.vsync_lines
            if row < last + timing.equalizing_lines:
                width = timing.broad_length if first <= row < last else timing.equalizing_width
                video[where] = sync * (pulse(edge / 2, width) + pulse(half + edge / 2, half + width))
                continue
            row -= last + timing.equalizing_lines
        elif row < timing.vsync_lines:
            video[where] = sync * pulse(edge / 2, timing.broad_length)
            continue
        value = sync * pulse(edge / 2, timing.sync_width)
        if standard.subcarrier > 0.0:
            gate = pulse(timing.burst_start, timing.burst_start + timing.burst_length)
            value += 0.15 * gate * np.sin(2.0 * np.pi * standard.subcarrier * p / X_RATE)
        window = pulse(timing.active_start, timing.active_end)
        if row == timing.test_line:
            content = test_line(p, timing, standard)
        elif row < timing.test_line:
            content = np.zeros_like(p)
        else:
            content = picture_line(p, int(line), field_index, timing, standard, scene.overmodulation)
        video[where] = value + window * content
    return video


def envelope(scene, video):
    standard = scene.standard
    depth = video + standard.sync_share
    if standard.positive:
        return standard.sync_floor + depth * (standard.white - standard.sync_floor)
    return 1.0 - depth * (1.0 - standard.white)


def vsb_response(frequency, standard):
    lower = raised_edge((frequency + 0.5 * (standard.vestige_full + standard.vestige_zero))
                        / (standard.vestige_zero - standard.vestige_full), 1.0)
    top = standard.video_bandwidth
    upper = 1.0 - raised_edge((frequency - top - 0.125e6) / 0.25e6, 1.0)
    return lower * upper


def sound_carriers(scene, count, rng):
    time = np.arange(count) / ADC_RATE
    total = np.zeros(count, dtype=complex)
    for carrier in scene.standard.sound:
        amplitude = 10.0 ** (carrier.level_db / 20.0)
        if carrier.kind == 'fm':
            phase = 2 * np.pi * carrier.offset * time
            phase += carrier.deviation / carrier.tone * np.sin(2 * np.pi * carrier.tone * time)
            total += amplitude * np.exp(1j * phase)
        elif carrier.kind == 'am':
            gain = 1.0 + carrier.deviation * np.sin(2 * np.pi * carrier.tone * time)
            total += amplitude * gain * np.exp(2j * np.pi * carrier.offset * time)
        else:
            symbol_rate = 364e3
            symbols = int(np.ceil(count / ADC_RATE * symbol_rate)) + 1
            steps = rng.integers(0, 4, symbols)
            points = np.exp(0.5j * np.pi * (np.cumsum(steps) + 0.5))
            index = np.minimum((time * symbol_rate).astype(np.int64), symbols - 1)
            baseband = np.fft.fft(points[index])
            frequency = np.fft.fftfreq(count, 1.0 / ADC_RATE)
            shaping = 1.0 - raised_edge((np.abs(frequency) - symbol_rate / 2) / symbol_rate, 1.0)
            baseband = np.fft.ifft(baseband * shaping)
            total += amplitude * baseband * np.exp(2j * np.pi * carrier.offset * time)
    return total


def if_samples(scene):
    """12-bit ADC samples of the IF, vision carrier at its sampled frequency."""
    return quantize(if_signal(scene))


def quantize(signal):
    limit = (1 << (ADC_BITS - 1)) - 1
    return np.clip(np.floor(np.asarray(signal) + 0.5), -limit - 1, limit).astype(np.int64)


def if_signal(scene):
    """The IF before the ADC, in ADC steps."""
    margin = 2048
    count = scene.samples + margin
    shifted = replace(scene, start=scene.start + margin)
    rng = np.random.default_rng(scene.seed)

    baseband = envelope(shifted, composite(shifted, count)).astype(complex)
    frequency = np.fft.fftfreq(count, 1.0 / ADC_RATE)
    spectrum = np.fft.fft(baseband) * vsb_response(frequency, scene.standard)
    baseband = np.fft.ifft(spectrum)
    if scene.sound:
        baseband += sound_carriers(shifted, count, rng)
    if scene.echo_gain:
        echo = scene.echo_gain * np.exp(2j * np.pi * scene.echo_phase)
        path = 1.0 + echo * np.exp(-2j * np.pi * frequency * scene.echo_delay)
        baseband = np.fft.ifft(np.fft.fft(baseband) * path)

    time = (np.arange(count) - margin) / ADC_RATE
    carrier = 2 * np.pi * (scene.standard.vision + scene.carrier_offset) * time
    carrier += 2 * np.pi * scene.carrier_phase
    signal = scene.level * np.real(baseband * np.exp(1j * carrier))
    if scene.noise:
        signal += rng.normal(0.0, scene.noise, count)
    return signal[margin:]


def nco_word(standard, offset=0.0):
    return int(round((standard.nco + offset) / ADC_RATE * 2 ** 32)) & 0xFFFFFFFF

