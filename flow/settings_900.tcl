# 900 MHZ GRADE
# Read after the product's settings, by every stage of the grade's build.
