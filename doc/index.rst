irb_host documentation
======================

- `Specification <specification.rst>`__
- `Interface <interface.rst>`__
- `Constraints <constraints.rst>`__
- `Design review <design_review.rst>`__
- `Integration <integration.rst>`__
