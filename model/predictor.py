"""One-step channel prediction from the final RLS coefficients."""

from fixed import round_sat

COEF_FRAC = 14
SAMPLE_FRAC = 11
SAMPLE_BITS = 12


def predict_element(w1, w2, h1, h2):
    """h3 = conj(w1) h2 + conj(w2) h1, exact sum, one rounding to Q1.11."""
    re = w1[0] * h2[0] + w1[1] * h2[1] + w2[0] * h1[0] + w2[1] * h1[1]
    im = w1[0] * h2[1] - w1[1] * h2[0] + w2[0] * h1[1] - w2[1] * h1[0]
    return (round_sat(re, COEF_FRAC, SAMPLE_BITS),
            round_sat(im, COEF_FRAC, SAMPLE_BITS))


def predict(state, beats):
    """Predicted element for each of the 256 beats (h0, h1, h2)."""
    w1 = state["w1"]
    w2 = state["w2"]
    return [predict_element(w1, w2, h1, h2) for (_h0, h1, h2) in beats]
