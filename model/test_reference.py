import os
import unittest

from model import harmonium_model as hm
from model import schedule

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "reference")


class CommittedCasesTest(unittest.TestCase):
    def test_small_levels_match_model(self):
        for classifier_file, suffix in (("classifier.hex", "records"), ("light_classifier.hex", "light_records")):
            config = schedule.read_words(os.path.join(CASES, classifier_file))
            for name in ("frame_level16_120x72", "frame_level17_110x66"):
                model = hm.Model()
                model.words(config)
                self.assertTrue(model.configured)
                model.words(schedule.read_words(os.path.join(CASES, name + ".hex")))
                expected = schedule.read_words(os.path.join(CASES, "%s.%s.hex" % (name, suffix)))
                self.assertEqual(model.records, expected, name)

    def test_classifier_fits_formats(self):
        classifier = schedule.load_classifier(os.path.join(CASES, "classifier.hex"))
        self.assertEqual(len(classifier.trees), 128)
        for tree in classifier.trees:
            self.assertTrue(all(-2048 <= leaf < 2048 for leaf in tree.leaves))
            self.assertTrue(all(channel < hm.FILTERS for channel, _, _, _ in tree.nodes))
            self.assertTrue(-(1 << 18) <= tree.cascade < (1 << 18))


if __name__ == "__main__":
    unittest.main()
